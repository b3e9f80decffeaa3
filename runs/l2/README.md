# L2 slice runs

The slice's runs on its second floorplan, with rows in front of every SRAM
pin edge (see the slice's specification, section Floorplan). The records of
the first floorplan are under `first_floorplan/`, and a trial with the
second rows in a centre island under `centre_island/`.

## Period

The period was chosen again by the band rule on the new floorplan, each
attempt from synthesis on. The stage judge read the placement-estimated
figures and the judge the routed ones, on signoff's netlist and
parasitics, one mode and corner a session. Setup WNS at the slow corner in
the func mode, in ns:

| P (ns) | CTS | Post-CTS | Global route | Routed | Share of P |
|---|---|---|---|---|---|
| 8.9 | −1.765 | −1.164 | −1.147 | −1.370 | 15.4% |
| 9.35 | −1.350 | −0.790 | −0.549 | −0.550 | 5.9% |

The first attempt took 8.9 ns from the first floorplan's records: its
routed critical delay of 9.61 ns at 9.0 ns puts the middle of the band at
8.94 ns. On the new floorplan the critical path is the same kind, the way-0
tag SRAM's read into the enable of a miss queue entry's clock gate, but the
tree builder clocks that SRAM 1.45 ns after the gate (six delay buffers on
its branch), and the routed critical delay came out at 10.27 ns. The
second attempt was chosen at the first one's global route, whose critical
delay of 10.05 ns put the middle of the band at 9.35 ns. At 9.35 ns the
routed block reads −0.550 ns, 5.9% of P, inside the band, so P = 9.35 ns
is frozen (bus clock 18.7 ns). Its routed TNS is −60.23 ns over 484
endpoints, 482 of them SRAM reads and 2 clock gate enables.

The routed stage of both attempts took 1,316 s and 1,129 s on eight and
six cores (7,491 s on the first floorplan). The wire stage found 19 and 9
pins over a slew or capacitance limit before its reroute and 3 and 0 after
it, and the kit's deck no marker.

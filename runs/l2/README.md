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

## Runs at P = 9.35 ns

The four runs were made from the tree of the second attempt in a clone of
commit 42e554d, whose flow and tool code they used, and recorded at commit
83b57ea (`make record`, signoff `--only
timing,placement,routing,antenna,grid,equiv,drc`, the judge one mode and
corner a session, and the confirm script on the tool runs). That commit's
only flow change, the placement script's stop on a closed channel, was
held back in the clone because it does not change this placement, so the
rerun, null and skew records read `+uncommitted`. `compare.md` judges them:
23 of 24 bars are met. Its electrical rows cover the slow corner of each
mode only, since the typical and fast corners have no line in any of these
records' reports.

| Run | Setup WNS, slow (ns) | Setup TNS, slow (ns) | Failing setup | Hold WNS, fast (ns) | Cell area (um²) |
|---|---|---|---|---|---|
| base | −0.550 | −60.23 | 484 | +0.020 | 410,887 |
| rerun | −0.550 | −60.23 | 484 | +0.020 | 410,887 |
| null | −0.550 | −60.23 | 484 | +0.020 | 410,887 |
| skew | +0.020 | 0 | 0 | +0.021 | 415,349 (+1.1%) |

The test mode gives the same figures. The rerun and the null run equal the
baseline in every figure, so every noise band is zero.

The skew run is the tool's first run on the slice, with the setup file
written from the user guide alone (its job count from the guide's
corrected advice) and with no change that the slice motivated, so the
slice was never tuned on before it. The schedule step made three rounds (52,
51 and 48 edits) and left setup WNS at −0.999 ns and TNS at −247.4 ns on
placement estimates, with 2,926 hold failures for the stock repair after
it. Its gate edits were delay cells ahead of the clock pins of the eight
miss queue entries' gates, of a data bank's gate and of the response
buffer's gate, moves of the clock pins of a miss queue gate and the two
writeback entries' gates to other leaves, and a clone of the response
buffer's gate for four of its registers. The routed block went into the
trim step at −0.060 ns and −0.173 ns over four endpoints, and the trim
added a buffer ahead of each writeback entry's gate, rerouted 3 nets in
116 s and left no failing endpoint, so the confirm script had no reason to
check. The baseline's 11 failing gate enables (the eight miss queue
entries' gates and the response buffer's gate behind the way-1 tag read, and
the two writeback entries' gates behind a stage T register) all pass in the
skew run.

```
  trim: ECO route with edits: 3 dirty nets, 3 of 27142 nets rewired, 0 violations, detailed route 116 s within 8 iterations, antenna nets 0 -> 0
  trim: setup WNS -0.0603 -> 0.0000 ns, TNS -0.1731 -> 0.0000 ns, hold failures 0 -> 0
```

The null run routed nothing in its trim step (`ECO route: none`), which
took 329 s.

What failed:

- Run time. The skew run's steps took 2,765 s and 323 s, 3,088 s against
  2,400 s, at a mean load of 15.4 and 7.8 on 15 processors (four runs and
  a CI run shared the machine). The null run's took 2,093 s and 329 s,
  2,422 s. The engine took 1,903 s of the schedule step, 1,597 s of it in
  explaining the 3,730 endpoints left failing after each round, most of
  them hold failures that the stock repair fixes afterwards. The engine was
  made faster for this (commit 4b6728a, identical schedules). Run again
  alone on the same tree database with that engine, the schedule step
  wrote the same change list in 1,832 s at a mean load of 9.3 (engine
  1,143 s, reasons 1,080 s), which with this run's trim step of 323 s
  comes to about 2,155 s. No whole tool run was made with it.
- signoff's clock check fails in the skew run and passes in the baseline:
  96 of the 105 registers on the memory port's paths lie more than 0.5 ns
  from their clock's mean (0.666 ns at `u_memory.request_address[30]`). The
  tool's `port_skew_max` of 0.5 ns did not hold on the routed block. The
  check is not a row of `compare.md`, and the cause was not traced.
- signoff's electrical check fails on one capacitance pin in every run
  (`A_DOUT` of a data SRAM, 64.3 fF in the baseline and 64.9 fF in the skew
  run, against 64 fF). The wire stage's own extraction left it under the
  limit, so the cause is the gap between the stage's scaled extraction and
  signoff's, not the floorplan. signoff's slack check fails in the
  baseline, by design.

## Gate-level simulation

signoff's gate-level simulation ran once on the frozen baseline's netlist
(`signoff run signoff/l2.toml -D run=base --only gatesim`, in the clone of
the runs at commit 83b57ea): 22 of 22 items passed in 43 s. It runs the
bench top `l2_tb` through the ports only, so the inside view's checks do
not run on the netlist.

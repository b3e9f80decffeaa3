# Dropped core runs

The dropped core (`core_drop`, the core with `STORE_BUFFER_DEPTH` 8 and a
four-line prefetch buffer in an eleventh SRAM) goes through the core's flow
with `flow/core_drop/config.mk`: eleven SRAMs in four columns, rows in front
of every pin edge (see the floorplan and flow of the core blocks), and a
core of 1726.96 x 854.28 um sized for about 65% utilization from the
synthesized area (22,307 standard cells, 319,472 um², 12.5% over the
core's).

## Period

Each attempt runs from synthesis on in its own clone. The stage judge read
the placement-estimated figures and the judge the routed ones, on signoff's
netlist and parasitics. Setup WNS at the slow corner in the func mode, in
ns:

| P (ns) | CTS | Post-CTS | Global route | Routed | Share of P |
|---|---|---|---|---|---|
| 10.1 | −2.166 | −1.560 | −1.425 | −1.773 | 17.6% |

The first attempt took 10.1 ns from the first release's reports: the core's
worst path took 10.84 ns at P = 9.4 ns, which puts the middle of the band
at 10.08 ns. The dropped core's routed critical delay came out at 11.87 ns,
on the same kind of path as the core's, from the data cache's way-1 tag
SRAM to the multiplier's clock gate enable. Routed TNS was −28.32 ns over 98
endpoints, 90 of them SRAM reads. The attempt's RTL is the drop as it
landed at commit c5212e1, with the review's findings in it.

The second attempt is at 10.65 ns. The first release's reports show the
core's critical delay falling by about 0.6 ns when P rose by 0.4 ns
(synthesis maps to P), and taking half that slope from 11.87 ns at 10.1 ns
puts the middle of the band at 10.65 ns. It reached detailed routing (post-CTS and global route stages done) but was stopped there with the session's runs, so it has no figure yet and counts as an attempt only once it is run to the end.

The routed stage took 1,387 s on eight cores. The wire stage found 25 pins
over a slew or capacitance limit before its reroute and 1 after it, placed
14 diodes on the 3 rerouted nets that went over an antenna rule, and the
kit's deck found no marker. `placement_base_p10.1_final.png` shows the
placement of this attempt.

# Dropped core runs

## Repaired RTL (commit 04c702e)

The branch target buffer's write and the done toggle's reset changed at
commit 04c702e, so the dropped core was laid out again with its period,
floorplan and settings unchanged: `make core_drop-release NUM_CORES=12` in
a clean clone of 04c702e, beside the core's release and two CI runs, at a
load of 13 to 73 on 15 processors (five-minute samples). Each run was recorded in a clean clone
of commit 281e8ad, whose recorder keeps the electrical counts of each mode
and corner and adds signoff's crossing and structure checks; between the
two commits the flow's inputs differ only in a comment of
`flow/core/core.sdc`, which `core_drop.sdc` sources. The first records
are in `records_57d431d`.

Base, rerun and null read the same figures. Signoff's crossing,
structure, antenna and clocks checks pass in all four runs, and its slack
and electrical checks fail in all four. `compare.md` gives 35 bars met and
1 unmet:

| Figure (func mode; test mode reads the same) | base = rerun = null | skew | Bar |
|---|---|---|---|
| setup WNS, slow (ns) | −1.695 | −1.186 | met |
| setup TNS, slow (ns) | −8.848 (47 endpoints) | −3.517 | met, 60% better |
| hold failures, fast | 6 (−0.126 ns in all) | 1 (−0.002 ns, upheld reason) | met |
| slew pins, slow / typical / fast | 5 / 0 / 0 | 5 / 0 / 0 | met |
| capacitance pins, slow / typical / fast | 1 / 0 / 0 | 0 / 0 / 0 | met |
| antenna nets (signoff) | 0 | 0 | met |
| cell area (um²) | 418,279.1 | 421,534.1 (+0.8%) | met |
| clock latency / spread, SRAM and gate pins (ns) | 2.949 / 1.610 | 3.425 / 1.933 | met (caps 4.242 / 2.004) |
| reasons upheld | | 22 of 22 | met |
| schedule + trim step (s) | 306 + 211 (null) | 1,808 + 886 = 2,694 | unmet, 2,400 |

The baseline's slow-corner WNS is now −1.695 ns, 15.9% of P = 10.65 ns,
outside the band of 5% to 10% in which the period was frozen (−0.738 ns
on the RTL before the repair). Its worst path runs from the data cache's
way-1 tag SRAM (`A_DOUT[31]`) to the multiplier's clock gate enable, and
the period was not chosen again. The electrical misses are five `A_BM`
inputs of the data cache's data SRAMs (0.604 ns against 0.595 ns) and
one output of the branch target buffer's tag SRAM (64.5 fF against
64 fF). The clocks check, which failed in the first records at 155 ps of
clock slew, passes (122 ps).

The schedule step took TNS over both modes from −140.5 to −29.2 ns at its
own estimate, and the trim step kept 25 edits:

```
trim: setup WNS -1.3409 -> -1.1863 ns, TNS -8.2464 -> -7.0339 ns, hold failures 12 -> 2, fixable hold failures 12 -> 2 (slow 0 -> 0, fast 12 -> 2)
trim: keep rule: fixable hold failures 12 -> 2
trim: kept, 25 edits in trim.odb
```

The wire stage rerouted 17 nets with 21 pins over a limit and left 5,
and no cloned gate joined `test_mode`, so the first records' slew miss
did not recur. The steps took 2,694 s, 294 s over the bar: the schedule step 1,808 s
at a load of 25 to 29 while both releases ran, and the trim step 886 s at
13 to 22, against 689 s and 562 s in the first records. The placement pictures are `placement_base_final.png` and
`placement_skew_final.png`, and the tool's outputs are in `skew/schedule`
and `skew/trim` (`skew/OUTPUTS.md`).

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
| 10.65 | −1.746 | −0.568 | −0.783 | −0.738 | 6.9% |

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
puts the middle of the band at 10.65 ns. Its routed WNS of −0.738 ns is 6.9% of the
period, inside the band of 5 to 10% (critical delay 11.39 ns), so the
period is frozen at 10.65 ns after two attempts. Routed TNS was −8.459 ns
over 47 endpoints: 38 SRAM reads, 2 SRAM inputs, 3 clock-gate enables and
4 registers; the worst is the instruction cache's miss gate enable, from
the pipeline's memory result. At the fast corner 5 SRAM inputs fail hold
by 0.044 ns in all (worst −0.026 ns) at the judge's 5% derate. The wire
stage found 9 pins over a slew or capacitance limit and 1 after its
reroute of 9 nets, with no antenna net before or after, and the kit's deck
found no marker. The attempt ran at commit a289623 with the period set to
10.65 ns, the content that the freeze commits; its judge files are in
`period_10.65`. Routing took 2,453 s and the wire stage 987 s on eight
cores.

The figures of the first attempt follow.

The routed stage took 1,387 s on eight cores. The wire stage found 25 pins
over a slew or capacitance limit before its reroute and 1 after it, placed
14 diodes on the 3 rerouted nets that went over an antenna rule, and the
kit's deck found no marker. `placement_base_p10.1_final.png` shows the
placement of this attempt.

## Runs at P = 10.65 ns

`make core_drop-release NUM_CORES=16` ran in a clean clone of commit
57d431d (the freeze), building the engine and the tree once and then the
four runs side by side on four cores each. Base, rerun and null were
recorded by it (now in `records_57d431d`), with signoff and the judge one mode and corner a session.
The three runs read the same figures, so the noise band of a rerun with no
edits is zero on this block:

| Run | Setup WNS (ns) | Setup TNS (ns) | Failing | Fast hold WNS (ns) | Hold failing | Cells | Area (um²) |
|---|---|---|---|---|---|---|---|
| base | −0.738 | −8.459 | 47 | −0.026 | 5 | 31,358 | 414,335 |
| rerun | −0.738 | −8.459 | 47 | −0.026 | 5 | 31,358 | 414,335 |
| null | −0.738 | −8.459 | 47 | −0.026 | 5 | 31,358 | 414,335 |

Failing setup endpoints at the slow corner, by kind: 38 SRAM reads
(−4.803 ns), 2 SRAM inputs (−0.350 ns), 3 clock-gate enables (−1.789 ns)
and 4 registers (−1.517 ns). The five fast-corner hold misses are data
inputs of the data cache's way-1 tag SRAM, from the pipeline's memory
result, by 0.044 ns in all at the judge's 5% derate.

The null run's two tool steps took 163 s and 152 s. Its trim step applied
no edit and routed nothing.

signoff passes equivalence, placement, grid, routing, antenna and DRC in
all three runs. It fails three checks in each, all on the baseline:

- slack, by design, since the block starts with failing setup paths;
- clocks: three clock pins of the instruction cache reach 155.31 ps of
  slew at the typical corner against 150 ps (`u_core.u_icache.read_valid`);
  the clock tree comes from the stock flow and the cause was not traced;
- electrical: one slew pin, `A_DIN[31]` of the data cache's way-1 tag SRAM
  at 0.616 ns against 0.595 ns, which the wire stage's reroute took from
  0.65 ns to 0.62 ns without bringing under the limit, and one capacitance
  pin, `A_DOUT[23]` of the way-0 data SRAM at 64.37 fF against 64 fF, which
  the wire stage's own extraction left under the limit (the gap between
  its extraction and signoff's, as on the slice).

Neither electrical pin faces a macro or a closed channel; their cause is
not the floorplan. The wire stage found 9 pins over a limit on 9 nets
before its reroute and 1 after it in 1,261 s, and the kit's deck no
marker. The routed stage took 5,338 s on four cores with the other runs
beside it. `placement_base_final.png` shows the baseline's placement.

## The tool's first run

The skew run of the same release is the tool's first run on the dropped
core, with the code of commit 57d431d and the core's setup rules
(`flow/core_drop/skew_setup.tcl`), recorded as it came. `records_57d431d/compare.md` gives
21 bars met and 3 unmet. The slew bar is missed at the slow corner in each
mode, and the electrical rows cover only that corner, since the typical and
fast corners have no line in any of these records' reports:

| Figure | base | skew |
|---|---|---|
| setup TNS, slow, both modes (ns) | −8.459 | −0.301 (96% better) |
| setup WNS, slow (ns) | −0.738 | −0.217 |
| fast-corner hold failures | 5 | 0 |
| slew pins over the limit | 1 | 182 (unmet) |
| capacitance pins over the limit | 1 | 0 |
| clock latency / spread, SRAM and gate pins (ns) | 2.913 / 1.474 | 3.337 / 1.681 (caps 4.191 / 2.257) |
| cell area (um²) | 414,335 | 415,616 (+0.3%) |
| failing endpoints with an upheld reason | | 6 of 6, one withheld option (unmet) |
| both tool steps (s) | | 689 + 562 = 1,251 |

The schedule step applied 29, 17 and 12 edits in its three rounds at a mean
load of 12.9, and the trim step kept 6 edits (11 dirty nets, 14 nets
rewired in 216 s of detailed routing) at a mean load of 7.2. The routed
block entered the trim at −1.296 ns of TNS and left it at −0.603 ns in the
tool's own timing.

The slew miss is one net. All 182 pins hang on `test_mode`, which the port
drives with no buffer: 50 clock-gate test enables and, in the skew run, 168
antenna diodes against 104 in the baseline (slew 2.975 ns against
2.507 ns). The stock global route's antenna repair placed 193 diodes in its
second pass against 111 in the baseline. The one difference on the net
before routing is the test enable of a cloned gate (`test_mode` has 50
test enables in the skew run, 49 in the baseline), so the clone changed
the net's route, and how that doubled its diodes was not traced further. The wire stage then rerouted the 14 nets over a limit for 7,358 s
with no gain (182 pins after, 202 before), since spacing does not help a
net that its driver cannot move. The tool checks the clock slew of its
edits but not the electrical limits of the enable and test nets that a
clone joins.

The reason miss is `u_core.u_pipeline.u_gate_fetch/GATE`, 0.0095 ns short
in both modes. The confirm script found that option O683 at K7 would take
it to +0.0008 ns and that the trim step applied no such edit, so its
shortfall reason is withheld.

In the skew run signoff's clocks check passes, where the three runs without
edits fail it on three clock pins at 155.31 ps of slew. The whole release
took 4 h 25 min of wall time on 15 processors.


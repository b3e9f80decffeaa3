# Dropped core runs

The dropped core (`core_drop`, the core with `STORE_BUFFER_DEPTH` 8 and a
four-line prefetch buffer in an eleventh SRAM) goes through the core's flow
with `flow/core_drop/config.mk`: eleven SRAMs in four columns, rows in front
of every pin edge (see the floorplan and flow of the core blocks), and a
core of 1726.96 x 854.28 um sized for about 65% utilization from the
synthesized area (22,307 standard cells, 319,472 um², 12.5% over the
core's).


## Runs at P = 11.45 ns (commit 6e9b970)

The period was chosen again on the repaired RTL and frozen at 11.45 ns
(see the period on the repaired RTL below). Base is the frozen attempt
itself (`make tree` and `make flow RUN=base` on five cores, then
`make record`); rerun, null and skew ran in the same clone of commit
6e9b970 with `make core_drop-rerun`, `core_drop-null` and `core_drop-skew`
(`PREPARED=1`, as the release target runs them, on three, three and five
cores), rerun and null beside the attempts' last forty minutes and skew
beside them and a CI run, at a load of 3 to 48 on 15 processors. The
records name commit 6e9b970; the commit that adds them changes the flow's
inputs only in a comment of `flow/core_drop/core_drop.sdc`.

Base, rerun and null read the same figures, so the noise band of a rerun
is zero again. Signoff's equivalence, structure, crossing, placement, grid,
routing, antenna, DRC and clocks checks pass in all four runs, and its
slack and electrical checks fail in all four. `compare.md` gives 30 bars
met and 6 unmet:

| Figure (func mode; test mode reads the same) | base = rerun = null | skew | Bar |
|---|---|---|---|
| setup WNS, slow (ns) | −1.082 | −0.884 | met |
| setup TNS, slow (ns) | −4.550 (13 endpoints) | −4.691 (15) | unmet, at least −2.730 |
| setup WNS, fast (ns) | 6.636 | 6.520 | unmet, at least 6.636 |
| hold failures, fast | 3 (−0.026 ns in all) | 0 | met |
| slew pins, slow / typical / fast | 1 / 0 / 0 | 6 / 0 / 0 | unmet at slow, at most 1 |
| capacitance and fanout pins, every corner | 0 | 0 | met |
| antenna nets (signoff) | 0 | 0 | met |
| cell area (um²) | 409,002.0 | 407,683.0 (−0.3%) | met |
| clock latency / spread, SRAM and gate pins (ns) | 2.951 / 1.570 | 3.263 / 1.739 | met (caps 4.222 / 1.853) |
| reasons upheld | | 30 of 30 | met |
| schedule + trim step (s) | 336 (null) | 426 + 546 = 971 | met, 2,400 |

Each unmet row is counted once per mode. The baseline's failing endpoints
are 9 SRAM address inputs (−3.231 ns, from the pipeline's
`writeback_rd[0]` to the instruction cache's SRAMs), 2 SRAM reads
(−1.104 ns, the worst being the multiplier's clock gate enable) and 2 gate
enables (−0.214 ns). Its one electrical miss is `A_DIN[31]` of the
instruction cache's way-0 tag SRAM at 0.626 ns against 0.595 ns; the fast
hold misses are data inputs of the data cache's way-1 data SRAM from the
bus refill line.

The schedule step took the estimated TNS over both modes from −23.16 to
−7.62 ns in three rounds of 17, 12 and 10 edits, and the stage judge
shows its gain after post-CTS repair (setup TNS −0.301 ns against the
baseline's −1.347 ns, placement-estimated, func mode; `skew/stages` and
`period_11.45`). The gain is gone after global route
(−0.858 against −0.589 ns) and detailed route: the routed skew block
entered the trim step at −16.509 ns over both modes in the trim step's
own timing (which reads −9.382 ns at its end, as the judge does), against
the baseline's −9.100 ns, its failing endpoints now the SRAM address inputs of the
branch target buffer and the instruction cache from the pipeline's
`memory_valid`. The trim step kept 23 edits:

```
trim: setup WNS -1.0425 -> -0.8838 ns, TNS -16.5090 -> -9.3823 ns, hold failures 8 -> 0, fixable hold failures 8 -> 0 (slow 0 -> 0, fast 8 -> 0)
trim: keep rule: fixable hold failures 8 -> 0
trim: kept, 23 edits in trim.odb
```

That leaves TNS 3% worse than the baseline's, where the bar asks for 40%
better, and the fast corner's setup WNS 0.116 ns lower. The skew run's
slew misses are the baseline's `A_DIN[31]` (0.645 ns) and five `A_BM`
inputs of the data cache's data SRAMs at 0.605 ns against 0.595 ns, the
pins that failed in the repaired RTL's baseline at 10.65 ns; how the skew
run's layout put them back over the limit was not traced. This is the
tool's first run at this period.

Detailed routing took 2,884, 2,996 and 2,253 s (rerun, null, skew) and
the wire stage 1,535, 1,381 and 976 s. The placement pictures are
`placement_base_final.png` and `placement_skew_final.png`, and the tool's
outputs are in `skew/schedule` and `skew/trim` (`skew/OUTPUTS.md`).

## Period on the repaired RTL

The repaired RTL's baseline at P = 10.65 ns (`records_281e8ad`) routed at
−1.695 ns, 15.9% of P, outside the band of 5% to 10%, so the period was
chosen again. Each attempt ran from synthesis on, in its own clone of
commit c0b4f51 with the period set in the constraints, the limits file and
the design file, on five cores, the three side by side; from the middle of their detailed
routing on, the rerun and null runs at 11.45 ns ran beside them on three
cores each. Their order was set before any of them had routed:

1. 11.45 ns holds the routed critical delay of 12.345 ns, as the first
   freeze took its first attempt from the critical delay; that puts WNS at
   7.8% of P.
2. 11.1 ns takes the slope between the two attempts before the repair
   (the critical delay fell from 11.87 ns at 10.1 ns to 11.39 ns at
   10.65 ns, 0.87 ns per ns of P), which puts the middle of the band at
   11.1 ns.
3. 10.85 ns allows for the worst path at 10.65 ns not coming back: it
   stood 1.08 ns below the next (−0.620 ns). The bands of the three
   periods abut, so together they cover a routed critical delay from
   11.39 to 12.60 ns.

Setup WNS at the slow corner in the func mode, in ns; the stage judge reads
the placement-estimated figures and the judge the routed ones, on
signoff's netlist and parasitics (test mode reads the same):

| P (ns) | RTL | CTS | Post-CTS | Global route | Routed | Share of P | Routed TNS (endpoints) |
|---|---|---|---|---|---|---|---|
| 10.1 | before the repair | −2.166 | −1.560 | −1.425 | −1.773 | 17.6% | −28.324 (98) |
| 10.65 | before the repair | −1.746 | −0.783 | −0.568 | −0.738 | 6.9% | −8.459 (47) |
| 10.65 | repaired | −2.771 | −1.546 | −1.223 | −1.695 | 15.9% | −8.848 (47) |
| 11.45 | repaired | −2.085 | −0.734 | −0.556 | −1.082 | 9.4% | −4.550 (13) |
| 11.1 | repaired | −1.966 | −0.835 | −0.610 | −0.838 | 7.6% | −9.643 (46) |
| 10.85 | repaired | −2.166 | −1.055 | −0.553 | −0.669 | 6.2% | −4.848 (17) |

All three attempts land inside the band, so the period is frozen at the
first of them, 11.45 ns (commit 6e9b970, which changes only the period).
Their judge files are in `period_11.45`, `period_11.1` and
`period_10.85`, and the repaired RTL's at 10.65 ns in
`records_281e8ad/stages` and `records_281e8ad/base`.

The worst path of the frozen attempt runs from the data cache's way-1 tag
SRAM (`A_DOUT[21]`) to the multiplier's clock gate enable
(`u_gate_product/GATE`), as at 10.65 ns, and the next stands at
−0.772 ns (the pipeline's `writeback_rd[0]` to an instruction cache SRAM
address). At 11.1 ns the same gate enable is worst (−0.838 ns, from the
way-0 tag SRAM), and at 10.85 ns a multiplier register from the
pipeline's `memory_valid` (−0.669 ns). The last cell of the gate enable's
path, `_37990_` (`sg13g2_o21ai_1`), drives the enable across about 450 um
unbuffered at both 10.65 and 11.45 ns (132 fF and 152 fF, 1.98 ns and
2.27 ns of slew, 1.54 ns and 1.75 ns of delay), and the flow's setup repair
stops on this endpoint after the tree (−1.275 ns at 10.65 ns). The gate
enable's routed slack was −1.695, −0.377, −0.838 and −1.082 ns at 10.65,
10.85, 11.1 and 11.45 ns: how slow that one net is left moves the routed
WNS by more than the period does, and the three attempts' shares fall as P
falls. Why repair leaves the net unbuffered was not traced.

Detailed routing took 1,460, 1,550 and 1,688 s and the wire stage 1,067,
1,022 and 770 s (11.45, 11.1 and 10.85 ns); the three attempts' flows took
2,919, 3,012 and 2,900 s.

## Repaired RTL at P = 10.65 ns (`records_281e8ad`)

The branch target buffer's write and the done toggle's reset changed at
commit 04c702e, so the dropped core was laid out again with its period,
floorplan and settings unchanged: `make core_drop-release NUM_CORES=12` in
a clean clone of 04c702e, beside the core's release and two CI runs, at a
load of 13 to 73 on 15 processors (five-minute samples). Each run was recorded in a clean clone
of commit 281e8ad, whose recorder keeps the electrical counts of each mode
and corner and adds signoff's crossing and structure checks; between the
two commits the flow's inputs differ only in a comment of
`flow/core/core.sdc`, which `core_drop.sdc` sources. These records are
in `records_281e8ad` and the first ones in `records_57d431d`.

Base, rerun and null read the same figures. Signoff's crossing,
structure, antenna and clocks checks pass in all four runs, and its slack
and electrical checks fail in all four. Its `compare.md` gives 35 bars met and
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
the period was chosen again (see the period on the repaired RTL). The electrical misses are five `A_BM`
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
13 to 22, against 689 s and 562 s in the first records. The placement pictures are `records_281e8ad/placement_base_final.png` and
`records_281e8ad/placement_skew_final.png`, and the tool's outputs are in
`records_281e8ad/skew/schedule` and `records_281e8ad/skew/trim`
(`records_281e8ad/skew/OUTPUTS.md`).

## Period before the repair

Each attempt runs from synthesis on in its own clone; the table of the
period on the repaired RTL gives both attempts' figures at every stage.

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

## Runs at P = 10.65 ns before the repair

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


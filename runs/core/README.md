# Core runs

## Repaired RTL (commit 04c702e)

Commit 04c702e writes the branch target buffer in the redirect cycle and
resets the bus port's done toggle from the synchronized core reset, so the
core's netlist changed and the block was laid out again from the tree up.
`make core-release NUM_CORES=16` ran in a clean clone of 04c702e beside the
dropped core's release (`NUM_CORES=12`) and a CI run, at a load of 16 to 73
on 15 processors (five-minute samples); the four runs' flows took 154 min. The runs were then
recorded in a clean clone of commit ab2e102, whose recorder keeps the
electrical counts of each mode and corner and adds signoff's crossing and
structure checks. Between the two commits the flow's inputs differ only
in a comment of `flow/core/core.sdc`. The release 1.0 records are in
`records_60f8bcf`.

Base, rerun and null read the same figures, so every band is zero.
Signoff's crossing and structure checks pass in all four runs, and its
antenna, electrical and slack checks fail in all four. `compare.md` gives
25 bars met and 11 unmet:

| Figure (func mode; test mode reads the same) | base = rerun = null | skew | Bar |
|---|---|---|---|
| setup WNS, slow (ns) | −1.216 | −1.398 | unmet |
| setup TNS, slow (ns) | −78.235 (196 endpoints) | −52.286 (160) | unmet, 33% against 40% |
| setup WNS, fast (ns) | 5.331 | 5.268 | unmet |
| hold failures, fast | 0 | 2 (−0.008 ns, registers) | unmet |
| slew pins, slow / typical / fast | 10 / 8 / 0 | 10 / 9 / 0 | unmet at typical |
| capacitance pins, slow / typical / fast | 23 / 18 / 13 | 18 / 14 / 13 | met |
| antenna nets (signoff) | 3 | 2 | met |
| cell area (um²) | 371,035.7 | 370,745.4 | met |
| clock latency / spread, SRAM and gate pins (ns) | 2.736 / 1.595 | 3.169 / 2.045 | met (caps 4.577 / 2.737) |
| reasons upheld | | 310, 10 withheld | unmet |
| schedule + trim step (s) | 140 + 323 (null) | 1,221 + 595 = 1,815 | met |

The baseline's worst path runs from the data cache's way-1 tag SRAM
(`A_DOUT[2]`) to the clock gate enable of the multiplier, and 187 of its
196 failing endpoints are SRAM reads. No pin of the branch target
buffer's SRAMs fails in the baseline. The write and read enables of those
SRAMs now follow the redirect, whose paths start at the data cache's tag
SRAM, so in the skew run they sit on that SRAM's worst paths and fail by
up to 0.917 ns (`g_btb.u_btb.u_tag_ram/A_WEN`). The schedule step logged:

```
r1: WNS -1.8841 ns, TNS -401.0020 ns, 490 failing setup endpoints, 330 failing hold endpoints, 83806 terms
final: WNS -1.8592 ns, TNS -206.6948 ns, 384 failing setup endpoints, 290 failing hold endpoints
```

It moved no SRAM and few gates (`skew/schedule/arrivals.csv`), and 654
of the 674 endpoints it left failing have a shortfall reason. The routed
block reached the trim step at TNS −104.57 ns over both modes, where the
release 1.0 run's had reached it at −43.16 ns. The trim step measured its
87 edits and undid them on the clock slew rule:

```
trim: setup WNS -1.3982 -> -1.2611 ns, TNS -104.5724 -> -85.8987 ns, hold failures 4 -> 2, fixable hold failures 4 -> 2 (slow 0 -> 0, fast 4 -> 2)
trim: keep rule: 7 clock pins past 0.150 ns of typical slew against 0
trim: rolled back, the edits are kept in change.rejected.tcl
```

Kept, those edits would have given about −42.9 ns per mode (45% better
than the baseline) and WNS −1.261 ns, still below the baseline's. The
confirm script upheld 310 reasons and withheld 10 (five endpoints in both
modes, among them `u_pipeline.execute_operand_a[20]`, where option O752 at
K14 would take the term from −0.083 to +0.001 ns and the step applied no
such edit). In release 1.0 the schedule step delayed the pipeline's
decode, execute, memory and register-file gates by 0.13 to 0.51 ns; here
it left them in place. Its reasons most often name two limiting terms:
30 of its reasons stop at the execute gate (G10), whose move would break the
setup of `u_pipeline.execute[24]` into the address of the instruction
cache's way-1 data SRAM, and 28 at the instruction cache's miss gate (G8),
whose move would break the hold of `u_icache.refill_address` behind
`u_pipeline.fetch_pc`. Why these terms bind on this netlist and not on
release 1.0's was not traced further. The placement pictures are `placement_base_final.png`
and `placement_skew_final.png`, and the tool's outputs are in
`skew/schedule` and `skew/trim` (`skew/OUTPUTS.md`).

## Wire stage in both flows (commits 8c8280e and 60f8bcf)

The last skew runs missed two bars that came from the flow's detailed route
before the trim step: 66 capacitance pins against the baseline's 63, and one
M2.b marker of the kit's deck, a same-net notch of data net `_09005_` at
the output of `sg13g2_nand2_1` `_32613_` that the router does not check.
Both flows now run a wire stage between `route` and the trim or final stage
(`flow/common/wire_repair.tcl`, described in the floorplan guide). Its
electrical session extracts the block at signoff's RC corners and routes
every net with a pin over a slew or capacitance limit again with one free
track either side, which is the rule of the spacing probe below. Its deck
session runs the deck's back-end rules on a stream of the block and routes
again every net at a marker. The machine had been replaced, so the tree
and all four runs were rebuilt from committed files.

The first records (commit 8c8280e, kept in `base_8c8280e` and
`skew_8c8280e`) met every bar of `compare.md`, but the rerouted SRAM
output nets run long on Metal3 and Metal4, and signoff's antenna check
failed on 12 nets of the baseline and 10 of the skew run, against 5 and 2
before (`net12902` at the slew repair buffer `load_slew14609`, Metal3
ratio 359.5). Commit ec07da8 added one antenna repair round with diodes
after the electrical reroute, on the block without its fillers, and made
the antenna count a keep condition. The base run's reroute was then kept
with the router's count going from 5 to 4, but the skew run's was rolled
back (2 to 3), which would have left its 66 capacitance pins against the
baseline's 24, so that run was stopped in the wire stage. Commit 60f8bcf
keeps the repair round and logs the count without letting it decide. All
four runs were made again with it from the same routed blocks, and these
are the records in `records_60f8bcf` (`base`, `rerun`, `null` and `skew`). The stage logged:

```
base  wires: 83 pins over a slew or capacitance limit on 69 signal nets
base  wires: electrical: 69 nets rerouted in 1713 s, 0 router violations, 0 nets without a wire, antenna nets 5 -> 4
base  wires: after the reroute: 41 pins over a limit
base  wires: deck_before: the deck found 0 markers in 336 s
skew  wires: electrical: 69 nets rerouted in 1321 s, 0 router violations, 0 nets without a wire, antenna nets 2 -> 3
skew  wires: after the reroute: 40 pins over a limit
skew  wires: deck_before: the deck found 1 markers in 366 s
skew  wires:   marker M2.b at (1030.935, 441.565) to (1031.14, 441.61)
skew  wires: rerouting 2 nets at the markers: _09005_ net12244
skew  wires: deck: 2 nets rerouted in 477 s, 0 router violations, 0 nets without a wire, antenna nets 3 -> 7
skew  wires: deck_after: the deck found 0 markers in 337 s
```

rerun and null logged the same counts as the base run. `compare.md` gives
18 bars met and 10 unmet. In the func mode the skew run has more
capacitance pins than the baseline at the typical corner (21 against 19)
and the fast corner (15 against 13), though fewer at the slow corner (23
against 24). It has 7 nets over an antenna rule against 4. The clock
insertion delay and spread rows have no figure, since these records
predate them. Each record's `report.txt` lists 5 of its 10 failing
electrical items and no passing one, so slew at the fast corner, fanout at
every corner and the whole test mode cannot be judged from these records,
and their rows fail. The figures beside those of earlier runs:

| Figure | base, e696818 | base, 60f8bcf | skew, 2f84ca1 | skew, 8c8280e | skew, 60f8bcf |
|---|---|---|---|---|---|
| setup WNS, slow (ns) | −1.436 | −1.439 | −1.143 | −1.240 | −1.239 |
| setup TNS, slow (ns) | −144.8 | −145.2 | −20.08 | −19.98 | −19.89 |
| failing setup endpoints | 207 | 206 | 71 | 71 | 71 |
| hold failures, fast | 0 | 0 | 0 | 0 | 0 |
| slew / capacitance pins, slow | 20 / 63 | 17 / 24 | 17 / 66 | 17 / 23 | 17 / 23 |
| deck DRC violations | 0 | 0 | 1 | 0 | 0 |
| nets over an antenna rule (signoff) | 5 | 4 | 2 | 10 | 7 |
| reasons upheld | | | 142 of 142 | 142 of 142 | 142 of 142 |
| schedule step, trim step (s) | | | 1,188, 1,094 | 651, 799 | 651, 1,085 |

The schedule step is the same in the last two skew runs, since its stage
did not change (mean load 8.9 on 15 processors). At commit 60f8bcf the
trim step took 1,085 s of wall time, of which it stood stopped for 428 s
while a CI run started on the same machine, so it worked for about 657 s;
the other full-size runs were paused while it ran. The wire stage took
2,122 s in the base run and 2,599 s in the skew run on four to six cores,
beside the CI run, against 3,856 s and 2,773 s for their detailed routes.
The base, rerun and null records agree in every figure. The base run's WNS
lies 3 ps below that of the baseline of commit e696818, whose route
databases were not kept, so whether the difference comes from the wire
stage alone was not checked.

The 24 and 23 capacitance pins left are SRAM `A_DOUT` pins whose nets stay
over the limit with the wider spacing (worst 130.1 fF against 64 fF at the
slow corner, `u_icache.u_array.u_way0_data/A_DOUT[6]`), and the 17 slew
pins are SRAM inputs (worst `u_dcache.u_array.u_way0_tag/A_DIN[31]`,
0.966 ns against 0.595 ns in the skew run). Every net that breaks an
antenna rule in the last runs ends at an input of a data SRAM, most of them
BIST inputs tied to constants (in the skew run also `A_BM[11]` of the
way-0 and `A_DIN[24]` of the way-1 instruction data SRAM). In the skew run the deck
session's reroute of two nets took the router's antenna count from 3 to 7,
since a detailed route in a fresh session also rewires nets that it was not
asked to, and that session places no diodes.

## Spacing probe of the SRAM output nets (base run of commit e696818)

Every capacitance pin of the base and skew runs is an SRAM `A_DOUT` pin
whose net runs 245 to 400 um to one repair buffer beyond the channel that
the halos close, and coupling is 60% to 75% of the wire capacitance of the
worst of these nets. `flow/common/output_spacing_probe.tcl` strips and
reroutes the 304 nets that SRAM outputs drive in the base run's
`5_route.odb`, extracts the block at the slow RC corner and counts the
capacitance pins:

| Reroute | Capacitance pins, slow | Worst pin | Router violations | Detailed route |
|---|---|---|---|---|
| as they are | 63 | about 220 fF | 0 | 562 s on 12 threads, 1,249 s on 4 |
| one free track either side | 27 | about 120 fF | 0 | about 7,300 s on 4 threads |

The first row is the committed script. The second comes from a run of the
same commands made before the script was committed (`PROBE_WIDE=1`),
which was paused twice for measured runs, so its route time is the wall
time less the pauses. Signoff counts 63 pins on the base run, 61 of them
the pins of the first row. The rule was not put into either flow, since the baseline would
have to be frozen again and rebuilt with it.

The script reads `PROBE_ODB`, `PROBE_OUT`, `PROBE_WIDE` (0 or 1) and
`PROBE_LIBERTY` (the slow-corner Liberty files) and runs as
`openroad -no_init -exit flow/common/output_spacing_probe.tcl`.

## One round in the trim, with three buffer sizes (commit 2f84ca1)

The skew run was made again in the same clone at commit 2f84ca1
(`make core-skew PREPARED=1 NUM_CORES=12`). The schedule step is unchanged
and deterministic, so the trim step read the same routed block as at
commits f61dfbd, bd959c6 and 33b2647. Two things changed in the trim step.
Its menu also offers `sg13g2_buf_1` and `sg13g2_buf_4` alone ahead of a
node, besides `sg13g2_buf_2`, because every delay cell lies past the trim
shift bound. The solve that explains a kept trim offers no option at a node
that the trim edited, since the step makes one round. The record is
`skew/`, and that of commit 33b2647 is `skew_33b2647/`:

| Figure | skew, 33b2647 | skew, 2f84ca1 | base |
|---|---|---|---|
| setup WNS, slow (ns) | −1.240 | −1.143 | −1.436 |
| setup TNS, slow (ns) | −20.455 | −20.075 | −144.8 |
| failing setup endpoints | 74 | 71 | 207 |
| hold failures, fast | 0 (WNS +0.001 ns) | 0 (WNS +0.001 ns) | 0 |
| slew / capacitance pins | 17 / 66 | 17 / 66 | 20 / 63 |
| deck DRC violations | 1 | 1 | 0 |
| reasons (confirm script) | 146 upheld, 2 withheld | 142 upheld | |
| trim menu options, edits kept | 303, 17 | 424, 20 | |
| schedule step, trim step (s) | 1,012, 737 | 1,188, 1,094 | |
| mean load on 15 processors | 3.6, 5.2 | 3.5, 5.5 | |

`compare.md` gives 16 bars met and 2 unmet (66 capacitance pins against 63
and one deck DRC violation, both made by the flow's detailed route before
the trim step, as in the three runs before). Every failing endpoint's
reason is upheld for the first time on this layout. The trim step logged:

```
trim: ECO route with edits: 38 dirty nets, 353 of 27611 nets rewired, 0 violations, detailed route 490 s
trim: setup WNS -1.2406 -> -1.1433 ns, TNS -43.2060 -> -40.1507 ns, hold failures 2 -> 0, fixable hold failures 2 -> 0 (slow 0 -> 0, fast 2 -> 0)
t2: 20 nodes edited by the trim (33 clock pins) are offered no further edit
t2: 142 failing pins: 4 spread cap, 138 menu limit
```

At the clock gate `u_icache.u_array.g_way1.u_gate_lru` (node G11), whose
reason was withheld at commit 33b2647, the trim now chose `sg13g2_buf_4`
(0.1292 ns predicted, 0.1320 ns realized) and the enable check passes. Of
the 20 trim edits, 11 are single buffers (three `sg13g2_buf_1`, four
`sg13g2_buf_2`, four `sg13g2_buf_4`). Both steps took 2,283 s against
2,400 s. Every phase of the trim step ran about a third slower than when
the trim stage alone was run on the same routed block an hour earlier
(808 s, the same `trim.odb` byte for byte): export 154 s against 105 s,
menu 256 s against 172 s, route 517 s against 415 s. The load of that
earlier run was not sampled, so the cause is not known, and the margin to
the bar is 117 s.

![Placement of the routed skew run of commit 2f84ca1 (6_final.odb), fill cells hidden](placement_skew_final.png)

## Trim bound over the whole trim step (commit 33b2647)

The skew run was made again in the same clone at commit 33b2647, whose
package and engine are those of commit 03963ff. The solve that explains a
kept trim now offers each node only what its clock pins have left of
`trim_max_shift` after the routed trim. Everything up to the explaining
solve is deterministic and came out as at commit bd959c6: the same schedule
(final TNS −299.5 ns), the same routed block, the same 17 trim edits and a
`trim.odb` equal byte for byte to that of commit bd959c6. The record is
`skew/`, and the layout figures are those of the run before it:

| Figure | skew, bd959c6 | skew, 33b2647 |
|---|---|---|
| setup WNS / TNS, slow (ns) | −1.240 / −20.455 | −1.240 / −20.455 |
| hold failures, fast | 0 | 0 |
| capacitance pins, deck DRC | 66, 1 | 66, 1 |
| reasons upheld (confirm script) | 142 of 142, 6 withheld | 146 of 146, 2 withheld |
| schedule step, trim step (s) | 1,266, 760 | 1,012, 737 |
| mean load on 15 processors | 3.9, 5.3 | 3.6, 5.2 |

`compare.md` gives 15 bars met and 3 unmet. The explaining solve logged:

```
t2: 289 clock pins moved by more than 0.01 ns in the trim, and their nodes keep what is left of trim_max_shift
t2: 148 failing pins: 6 spread cap, 140 menu limit, 2 withheld edit
```

The reasons at K13 and K19 now name the menu limit that the trim bound
sets, and the confirm script upholds them. The two withheld reasons are the
clock gate `u_icache.u_array.g_way1.u_gate_lru` in each mode. The trim added
a buffer ahead of it at the largest shift its menu offered (0.0997 ns,
0.1047 ns realized), and after the route a resize of that buffer (0.0295 ns)
would clear its enable check at −0.025 ns within what is left of the bound.
That is a second edit at one node, which the single round of the trim step
does not make. The schedule step ran 254 s shorter than at commit bd959c6
on a quieter machine (menu 323 s against 438 s, export 155 s against
188 s), with the same result.

## Hold guard in the trim step (commit bd959c6)

The skew run was made again in the same clean clone at commit bd959c6
(`make core-skew PREPARED=1 NUM_CORES=12`). The schedule step, global and
detailed routing are unchanged and deterministic, so the trim step read the
same routed block as at commit f61dfbd (WNS −1.2406 ns, TNS −43.2060 ns,
two failing hold endpoints in its own timing). The trim step now keeps
0.065 ns of hold slack on every passing hold term (`trim_hold_guard`), and
its keep rule compares the total slack of the fixable hold failures when
their count ties. The record is `skew_bd959c6/`:

| Figure | skew, f61dfbd | skew, bd959c6 | base |
|---|---|---|---|
| setup WNS, slow (ns) | −1.138 | −1.240 | −1.436 |
| setup TNS, slow (ns) | −17.965 | −20.455 | −144.8 |
| failing setup endpoints | 64 | 74 | 207 |
| hold failures, fast | 1 (−0.026 ns) | 0 (WNS +0.001 ns) | 0 |
| slew / capacitance pins | 17 / 66 | 17 / 66 | 20 / 63 |
| deck DRC violations | 1 | 1 | 0 |
| antenna nets | 3 | 2 | 5 |
| reasons upheld (confirm script) | 128 of 128, 2 withheld | 142 of 142, 6 withheld | |
| trim edits kept | 25 | 17 | |
| schedule step, trim step (s) | 1,338, 1,004 | 1,266, 760 | |
| mean load on 15 processors | 5.1, 5.2 | 3.9, 5.3 | |

`compare.md` gives 15 bars met and 3 unmet. Fast-corner hold is met in
both modes for the first time since commit 19564c3, setup TNS improved by
86%, and both steps took 2,026 s against the bar of 2,400 s. The trim step
logged:

```
trim: ECO route with edits: 31 dirty nets, 334 of 27610 nets rewired, 0 violations, detailed route 389 s
trim: setup WNS -1.2406 -> -1.2402 ns, TNS -43.2060 -> -40.9104 ns, hold failures 2 -> 0, fixable hold failures 2 -> 0 (slow 0 -> 0, fast 2 -> 0)
trim: keep rule: fixable hold failures 2 -> 0
```

The hold miss of commit f61dfbd was traced again before the fix. The
engine's prediction for the path, +0.0016 ns, already held the delay cell
at K15 with its disturbances (0.0861 ns expected at the fast corner, 0.0905
realized). The error was on the launch side: the move of four sinks at K30
onto a net of the writeback clock carried a `disturb` record of +0.0285 ns
at node G18, but the ECO route, which also deleted the two buffers that the
move emptied, left G18 at −0.003 ns. Over the 24,914 hold terms that the
trim's edits moved, the routed slack ended between 64 ps below and 66 ps
above the prediction, disturbances included, and the worst errors came
from such records (a resize of a stock buffer far up the tree and the same
move). The guard sits above the worst of them. On that run's trim input it
cut the predicted gain of the trim from 7.9 to 2.5 ns of TNS, and the WNS
gain of the earlier trim (0.10 ns, from an edit that used hold slack) is
gone.

The three unmet bars:

```
  withheld func u_icache.u_array.g_way1.u_gate_lru/GATE shortfall: O101 at G11 would take T11319 from -0.0250 to 0.0030, and the step applied no such edit
  withheld func u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/D shortfall: O652 at K13 would take T20979 from -0.0207 to 0.0113, and the step applied no such edit
  withheld func u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/D shortfall: O733 at K19 would take T26323 from -0.0559 to 0.0590, and the step applied no such edit
  rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1031.04, 441.59) in core
```

Each withheld endpoint (one in each mode) sits at a node that the trim
edited up to the largest option that its menu offered within
`trim_max_shift` (G11 at 0.0997 ns, K13 at 0.1201 ns, K19 at 0.1408 ns), and
the trim's own reasons named that shortfall. The solve that explains the
trimmed block then measured a fresh menu from the new latencies and offered
the same nodes up to another 0.15 ns, so a second edit at each node would
clear the endpoint. The capacitance pins are the same 66 SRAM output pins
as at commit f61dfbd, and the DRC violation lies at the same place: both
come from the flow's detailed route of this placement, before the trim step.


## Engine threads and shorter waits (commit f61dfbd)

The skew run was made again in a clean clone of commit f61dfbd from the
same tree (`make core-skew PREPARED=1 NUM_CORES=12`). Since commit 9fc8dd4
the far-driver refusal checks every load of the net that an edit changes
(commit 859326a), the engine explains its failing pins on the setup's
`jobs` threads (commit 357c642), new group nodes are timed in shares, the
live session re-estimates parasitics only before a removal, and the
full-size setups allow twelve jobs (commit f61dfbd). Base, rerun and null
are still those of commit e696818. The record is `skew_f61dfbd/`, and
`compare.md` compared it with them:

| Figure | skew, 19564c3 | skew, 9fc8dd4 | skew, f61dfbd | base |
|---|---|---|---|---|
| setup WNS, slow (ns) | −0.601 | −0.776 | −1.138 | −1.436 |
| setup TNS, slow (ns) | −1.658 | −7.093 | −17.965 | −144.8 |
| failing setup endpoints | 9 | 36 | 64 | 207 |
| hold failures, fast | 0 | 1 (−0.013 ns) | 1 (−0.026 ns) | 0 |
| slew / capacitance pins | 22 / 64 | 18 / 63 | 17 / 66 | 20 / 63 |
| deck DRC violations | 0 | 0 | 1 | 0 |
| antenna nets | 1 | 3 | 3 | 5 |
| reasons upheld (confirm script) | 18 of 18 | 72 of 72, 2 withheld | 128 of 128, 2 withheld | |
| schedule step, trim step (s) | 1,723, 901 | 1,869, 878 | 1,338, 1,004 | |
| mean load on 15 processors | 5.3, 5.8 | 3.6, 5.0 | 5.1, 5.2 | |

`compare.md` gives 13 bars met and 5 unmet. Both steps together took
2,342 s, which meets the run-time bar of 2,400 s for the first time, and
setup TNS improved by 88%. The unmet bars are the fast-corner hold miss in
each mode, the two withheld reasons, 66 capacitance pins against 63 and
one deck DRC violation:

```
  hold/func/fast_1p32V_m40C: -0.025796 ns (at least 0), u_pipeline.writeback_result[0]$_DFF_PN0_/Q to u_pipeline.execute_operand_b[0]$_DFF_PN0_/D; 1 of 2872 endpoints miss
  withheld func u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/D shortfall: next O723 takes T23945 to -0.0282 against -0.0258; O721 at K18 would take T24427 from -0.0152 to 0.0820, and the step applied no such edit
  rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1031.04, 441.59) in core
```

The run time went as follows (seconds, the schedule step's parts over its
three rounds):

| Part | 9fc8dd4 | f61dfbd |
|---|---|---|
| export | 314 | 217 |
| menu | 496 | 459 |
| engine, of which reasons and look-ahead | 624 (381, 124) | 452 (80, 226) |
| edits, legalization, realization | 288 | 76 |
| trim step, of which its ECO route | 878 (507) | 1,004 (531) |

The edits fell from 228 s to 24 s once the live session stopped
re-estimating the whole core after every resize and removal. The engine's
reasons fell from 381 s to 80 s on twelve threads, but its look-ahead took
226 s. On the 9fc8dd4 run's round-1 input the same engine took 110 s for
the look-ahead at twelve threads and 315 s at one: each of its eleven
steps waits for the slowest chunk, and a pin that awaits promotion costs
about 6 s, almost all of it in re-solving the certificate programs after a
hold node's ratio changes (0.3 to 1.4 s each, with one column for each of
the graph's 79,000 terms). The menu's twelve sessions were hardly faster
than nine (115 s against 122 s for round 1), and the trim step's menu and
measurement took 302 s against 207 s, with more options (303 against 263).

The check of every load refused 62 to 63 candidates in each menu against
55 to 59, among them removals of stock delay chains and resizes whose net
also drives a second SRAM clock pin 250 to 330 um away. Round 1 then
predicted TNS −341.8 ns instead of −235.6 ns, without the edits at three
SRAM nodes, and the step ended at −299.5 ns against −109.5 ns. The routed
block entered the trim step at −1.241 ns and −43.2 ns, and the trim kept
25 edits for setup (WNS −1.138 ns in the judge's timing). No SRAM clock pin
slewed past 150 ps at the typical corner, and signoff's clock check passes.

The hold miss is a register-to-register path in the execute stage that
the trim step made. Its hold slack was +0.068 ns before the step, and the
delay cell that the step added at node K15 was to leave it at +0.002 ns,
but realized 0.0905 ns of fast-corner shift against 0.0861 ns expected,
and the path routed to −0.026 ns. The step fixed the two misses it found
(−0.003 ns at an instruction data SRAM input, in each mode), so the keep
rule counted two fixable failures before and after and kept the copy for
its setup WNS. The two withheld reasons are one setup endpoint in each
mode that an option at K18 would fix, which the trim step's single ECO
route leaves to a later run. The DRC violation is a corner-to-corner Metal2 spacing at
0.21 um (edge pair 1031.14, 441.565 and 1030.935, 441.61 in the deck's
report) between wires that the trim did not touch: the five nets with
Metal2 there have the same wires in `5_3_fillcell.odb` and in the final
database, so it comes from the flow's detailed route of this placement,
whose own check reported none. Capacitance pins rose from 63 to 66 at the
SRAM outputs, which the earlier runs also found to vary by a few pins.


## Far-driver refusal and nine timing sessions (commit 9fc8dd4)

The skew run was made once more in a clean clone of commit 9fc8dd4, from
the release run's tree (`make core-skew PREPARED=1 NUM_CORES=12`), with the
menu refusing edits that leave a macro clock pin driven from beyond
`legal_move_max` and up to nine timing sessions. Base, rerun and null are
those of commit e696818, whose stage inputs for those runs are unchanged.
The record is `skew_9fc8dd4/`, which `compare.md` compared with them then:

| Figure | skew, e696818 | skew, 19564c3 | skew, 9fc8dd4 | base |
|---|---|---|---|---|
| setup WNS, slow (ns) | −0.540 | −0.601 | −0.776 | −1.436 |
| setup TNS, slow (ns) | −5.09 | −1.658 | −7.093 | −144.8 |
| failing setup endpoints | 29 | 9 | 36 | 207 |
| hold failures, fast | 0 | 0 | 1 (−0.013 ns) | 0 |
| signoff clock check | fail (7 pins) | pass | pass | pass |
| slew / capacitance pins | 21 / 62 | 22 / 64 | 18 / 63 | 20 / 63 |
| antenna nets | 7 | 1 | 3 | 5 |
| reasons upheld (confirm script) | 58 of 58 | 18 of 18 | 72 of 72, 2 withheld | |
| schedule step, trim step (s) | 3,289, 1,310 | 1,723, 901 | 1,869, 878 | |
| mean load on 15 processors | 24 | 5.3, 5.8 | 3.6, 5.0 | |

`compare.md` gives 14 bars met and 4 unmet. The slew and capacitance pins
now meet their bars (18 and 63 against 20 and 63). The unmet ones are
the fast-corner hold miss and the reasons, because the confirm script
withheld two endpoints, and the run time:

```
  hold/func/fast_1p32V_m40C: -0.012697 ns (at least 0), u_icache.state[3]$_DFF_PN0_/Q to u_icache.u_array.g_way1.u_way1_tag/A_WEN; 1 of 2872 endpoints miss
  withheld func u_icache.u_array.u_way0_tag/A_ADDR[7] shortfall: O713 at S10 would take T11235 from -0.0909 to 0.0008, and the step applied no such edit
```

The menu refused 55 candidates of each of the first three menus for their
distance (59 in round 3): 39 moves of the ten SRAM clock pins onto other
leaves, 12 removals and 4 resizes, among them every resize and removal at
the branch target buffer's two SRAM clock pins, whose stock drivers lie
221 to 362 um away. The first solve therefore
left TNS at −268.9 ns instead of −144.8 ns, the step took three full
rounds with a promotion of eleven registers, and the routed block entered
the trim step at −0.819 ns and −21.7 ns (−0.701 ns and −6.76 ns at
commit 19564c3). The trim step was kept by fixable hold (two to none) and
left one hold miss at the way-1 tag SRAM's write enable that no option
fixes at the fast corner.

The run also showed a fault of the new rule. A buffer that drives several
nodes is offered to the first of them, and the distance was checked
against that node's pins only, so the stock buffer that drives the
instruction cache's way-1 tag SRAM clock pin from nearby and its way-0
data SRAM clock pin from 263 um was resized again (`r1 S8: O1978 resize`),
and that pin slewed past 150 ps at the typical corner once more (the trim
log's one pin). Commit 859326a checks every load of the net. It was found
by the package test `far_driver` and has not been run at full size.

With nine sessions the export took 314 s and the menu 496 s over three
rounds (463 s and 562 s with three sessions at commit 19564c3), because
every session loads the whole block before its first batch. The engine
took 624 s, 381 s of it in writing reasons and 124 s in the promotion's
look-ahead, and the edits took 228 s. The trim step took 878 s, 507 s of
it in its ECO route.

## Clock slew margin (commit 19564c3)

The skew run of commit e696818 failed signoff's clock check on seven
flip-flops behind one resized `sg13g2_buf_1` (145.8 ps in the placement
estimate, 153.9 ps routed). The package now holds placement estimates to
`slew_max` less a margin of 10% (135 ps), and the skew run was made again
with the package of commit 19564c3 in the clean clone of the release run
(`make core-skew PREPARED=1 NUM_CORES=10`; base, rerun and null are those
of commit e696818). Its record is kept in `skew_19564c3/`:

| Figure | skew, e696818 | skew, 19564c3 | base |
|---|---|---|---|
| setup WNS, slow (ns) | −0.540 | −0.601 | −1.436 |
| setup TNS, slow (ns) | −5.09 | −1.658 | −144.8 |
| failing setup endpoints | 29 | 9 | 207 |
| hold failures, slow / fast | 0 / 0 | 0 / 0 | 0 / 0 |
| signoff clock check | fail (7 pins) | pass | pass |
| slew / capacitance pins | 21 / 62 | 22 / 64 | 20 / 63 |
| antenna nets | 7 | 1 | 5 |
| schedule step, trim step (s) | 3,289, 1,310 | 1,723, 901 | |
| mean load on 15 processors | 24 | 5.3, 5.8 | |

The trim step was kept by fixable hold (4 fast-corner failures to none)
after one ECO route of 481 s, and the confirm script upheld all 18
reasons. Signoff's clock check passes, but one SRAM clock pin still
slewed 175 ps at the typical corner, which that check does not count:
`u_icache.u_array.u_way0_data/A_CLK`, whose stock driver, 263 um away
behind the SRAM the pin faces, the schedule step had resized from
`sg13g2_buf_8` to `sg13g2_buf_4` (97 ps in the estimate). Commit 9fc8dd4
refuses such edits. With three timing sessions the schedule step spent
463 s exporting and 562 s in the menu, since each export needs four
sessions and the menu's trial batches shared three, so the full-size
blocks now run up to nine (commits 38f5608 and 2a86488).

The slew pins are the 16 byte-mask inputs of the data cache's way-0 data
SRAM and `A_DIN[31]` of its way-0 tag SRAM, as in the baseline, and five
data inputs of the way-1 tag SRAM (`A_DIN[0]`, `[2]` to `[5]`) against
three in the baseline. Each of them is driven by a `sg13g2_buf_2` that
the repair during global placement put at x = 490 to 508 um, about 460 um
from the SRAM at x = 33 um, and the flow's guard diode on each net lies
above the SRAM (y = 382 to 397 um). Their routed slews range from 0.29 to
0.67 ns against 0.595 ns between the base run and the two skew runs. The
capacitance pins are SRAM data outputs: 63 in the baseline and 64 here,
of which 11 of the baseline's and 12 of this run's appear in one run
only. Near-limit nets that any change of the
routes moves across the limit make up the difference, and the null run,
which routes exactly as the baseline does, shows no band for them.

## Rebuild from a clean checkout (commit e696818)

The machine that held every earlier database was replaced, so the tree and
all four runs were built again from a clean clone, with `make skew-engine`,
`make tree` and `make core-<run> PREPARED=1 NUM_CORES=5` for each run. Base
and rerun started at commit 9ba2795 and were recorded at commit e696818;
their stage inputs are the same at both commits, since only the package,
the tool setup and the documents changed. Both give exactly the figures of
commit 24cf2e8 below (WNS −1.436 ns, TNS −144.8 ns, 207 failing setup
endpoints, no hold failure, 20 slew and 63 capacitance pins, the same five
antenna nets), so the flow rebuilds its baseline to the picosecond on a new
machine. The machine ran the four core runs, an L2 slice flow and CI beside
each other, at a load of 20 to 36 on 15 processors, so the stage times are
long (detailed routing 11,157 s against 4,034 s).

Null and skew ran with the package of commit e696818. The null run again
gives the base figures, with 398 reasons upheld and 16 withheld, and its
trim measured the keep band at WNS 0.0017 ns and TNS 0.0731 ns, inside the
band that the core's setup gives the skew run (0.0027 ns, 0.0731 ns). The
skew run repeats the figures of commit 24cf2e8 (WNS −0.540 ns, TNS −5.09 ns,
no hold failure, 21 slew and 62 capacitance pins, the same placement
picture). Its trim was kept on the given band after one ECO route:

```
trim: keep rule: fixable hold failures 0 -> 0, setup WNS -0.8347 -> -0.5397 ns against a band of 0.0027 ns (from the setup)
t2: WNS -0.5397 ns, TNS -10.1807 ns, 58 failing setup endpoints, 0 failing hold endpoints, 43388 terms
t2: 58 failing pins: 58 menu limit
```

The confirm script upheld all 58 reasons (none rejected, none unchecked),
against 0 of 64 when the reasons quoted the trim schedule's predicted
shifts. `compare.md` gives 16 bars met and 2 unmet: 21 slew pins against
20, and 4,600 s for both steps against 2,400 s, with the schedule step at
3,289 s on a machine loaded to about 24 on 15 processors.

The five antenna nets were traced in the base run's `6_final.odb`. Each is
an SRAM input tied to a constant (`A_BIST_DIN[6]` of the data cache's way-0
data SRAM, `A_BIST_ADDR[5]`, `A_BIST_ADDR[1]`, `A_BIST_DIN[10]` and `A_BM[13]`
of the instruction cache's data SRAMs) whose pin faces a halo-closed
channel. Its tie cell lies 230 to 250 um from the pin, and the guard diode
and the five to eight diodes of detailed routing's antenna rounds lie 200
to 270 um from it, all behind the second-row SRAM:

```
net358  u_dcache.u_array.u_way0_data/A_BIST_DIN[6]  pin at (104.4, 137.6) um
        tie cell u_way0_data_359 (sg13g2_tielo) at (116.6, 381.8) um
        antenna_guard_768 at (94.6, 404.5) um, ANTENNA_128 to ANTENNA_225 at y 412 to 424 um
```

The tie cells' outputs carry no diffusion area in the library's LEF, so the
pin's side of each route stays unprotected until a higher layer joins the
far diodes. The antenna rounds of detailed routing went 33, 11, 8, 7 and 5
nets (`5_2_route.log`).

## Rebuilt runs (commit 24cf2e8)

The four runs were rebuilt from the tree, whose judged figures equal those
below, with the flow of commit d4f5538. Two flow changes separate them from
the records of commit da84017 that the rest of this page describes. Hold is
now repaired on global-route parasitics after the global-route stage, one
corner a session with the post-CTS setup guard (`grt_hold_step.tcl`): it
took the fast corner from 11 failing endpoints to none. A first rebuild
(commit 4af8cd2) then failed signoff's antenna check on 10 nets at SRAM
inputs, because the hold sessions rerouted nets after the stage's antenna
repair, so each session now repairs antennas again. Detailed routing still
ended with 5 antenna nets in the baseline. The package now legalizes trial
cells and checks every edit after legalization, the engine rounds faster
and promotes at once, and the trim step keeps a trim by fixable hold first.

| Run | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold fails slow / fast | Slew / cap pins | Antenna nets |
|---|---|---|---|---|---|---|
| base | −1.436 | −144.8 | 207 | 0 / 0 | 20 / 63 | 5 |
| rerun | −1.436 | −144.8 | 207 | 0 / 0 | 20 / 63 | 5 |
| null | −1.436 | −144.8 | 207 | 0 / 0 | 20 / 63 | 5 |
| skew | −0.540 | −5.09 | 29 | 0 / 0 | 21 / 62 | 7 |

The schedule step refused 20 delay options at the four SRAM clock pins that
face another SRAM across a halo-closed channel (legalization would move them
207 to 275 um), applied 64, 51 and 18 edits in three rounds and undid or
replaced those that realized off their menu entries. It took 1,225 s. The
trim step was kept and took 1,231 s, 1,068 s in its two ECO routes. At
global route the stage judge read −1.095 ns and −79.4 ns in the baseline
and −0.425 ns and −1.42 ns in the tool run (`grt_judge.tsv`). The confirm
script rejected all 64 reasons of the tool run, which quote the trim
schedule's predicted shifts, and upheld 398 of the null run's with 16
withheld. `compare.md` gives 15 bars met and 3 unmet.


## Records of commit da84017

All four runs of the full core (`base`, `rerun`, `skew`, `null`) start from
one CTS database, built by the `tree` run at commit 15223da with the core
clock period P = 9.4 ns. Their later stages ran with the flow of commit
ff52c62, which repairs hold one corner a session and keeps the fast-corner
session off setup-critical nets; the tree's stage hashes are the same at
both commits. The records were written at commit da84017 (only the record
script had changed since ff52c62, so every stage hash matches). Every
figure below names the run and the file or log that gave it.

The routed, extracted baseline misses the period condition: its
slow-corner setup WNS is −1.279 ns, 13.6% of P, against the 5% to 10% that
the baseline must show. It is the second period to miss it; a third, at
9.8 ns, missed on the other side (2.9%), as "How the period was chosen"
describes, so P = 9.4 ns stays frozen and the miss is listed.

![Placement of the routed base run (6_final.odb), fill cells hidden](placement_base_final.png)

## Starting figures

`judge/stage.sh core tree 4_1_cts.odb` timed the CTS database before any
repair (`tree/cts_judge.tsv`), with placement-estimated parasitics from the
platform's layer RC, one mode and corner a session:

| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold WNS (ns) | Failing hold |
|---|---|---|---|---|---|---|
| func | slow | −2.557 | −283.3 | 227 (194 SRAM read, 33 register) | −1.649 | 171 |
| func | fast | +4.663 | 0 | 0 | −0.753 | 172 |
| test | slow | −2.557 | −283.3 | 227 | −1.649 | 171 |
| test | fast | +4.663 | 0 | 0 | −0.753 | 172 |

## Routed baseline

The base run's stages took 142 s (post-CTS repair and the two hold
sessions), 588 s (global route and its repair), 3,044 s (detailed routing
on four cores, with antenna rounds) and 54 s (final stage). signoff
(`--only timing,placement,routing,antenna,grid,equiv,drc`, 706 s) wrote the
netlist and the parasitics at its slow and fast RC corners, and the judge
timed them one mode and corner a session (`runs/core/records_60f8bcf/base/figures.tsv` and
`report.txt`, written by `make record BLOCK=core RUN=base`):

| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold WNS (ns) | Failing hold |
|---|---|---|---|---|---|---|
| func | slow | −1.279 | −118.0 | 208 | +0.005 | 0 |
| func | fast | +5.289 | 0 | 0 | −0.060 | 11 |
| test | slow | −1.279 | −118.0 | 208 | +0.005 | 0 |
| test | fast | +5.289 | 0 | 0 | −0.060 | 11 |

Of the 208 failing setup endpoints at the slow corner, 200 are SRAM read
paths (TNS −117.3 ns) and 8 are register-to-register paths (−0.70 ns). The
judge classes a path by its start first, so the SRAM read class holds the
clock gate enables fed from an SRAM: the five worst endpoints are the
enables of `u_pipeline.u_multiplier.u_gate_product` (−1.279 ns) and of the
writeback, fetch, decode and memory stage gates, all from
`u_dcache.u_array.g_way1.u_way1_tag/A_DOUT[1]`. The failing endpoints are
therefore SRAM read and gate enable paths, which the tool can reach. The 11
hold misses at the fast corner are instruction cache data inputs fed from
the bus's refill line (`u_bus.refill_line[2]` to
`u_icache.u_array.u_way0_data/A_DIN[2]`, −0.060 ns): after the post-CTS
stage the worst fast-corner hold slack was +0.013 ns, short of the 0.1 ns
margin of the fast session, and no hold
repair runs after it.

In the worst path the data cache's tag SRAM is clocked at 2.484 ns and the
product gate at 1.050 ns (slow corner): the tree builder's delay chains
ahead of the SRAMs (`delaybuf_*`) put 1.43 ns of skew against the path, on
top of the SRAM's 5.56 ns access time.

signoff's other checks on the base block: DRC, routing, antenna, placement,
grid and logic equivalence pass. Electrical fails: 20 slew pins and 64
capacitance pins over at the slow corner, on SRAM pins
(`u_dcache.u_array.u_way0_data/A_BM[15]` at 1.26 ns slew against 0.595 ns,
`A_DOUT[6]` driving 216.6 fF against 64 fF). The block holds 29,091 placed
cells with 374,841 um2 of cell area, 62.5% of the core, and 1,625 mm of
wire. signoff gives the clock insertion delay (mean arrival) as 2.386 ns,
the spread of arrivals as 1.919 ns and the clock slew as at most 79 ps.

## Rerun

The rerun repeated the base run from the same CTS database on three cores
(post-CTS 148 s, global route 653 s, detailed routing 3,802 s, final stage
52 s). Its record (`runs/core/records_60f8bcf/rerun/`) equals the baseline's in every
judged figure and in signoff's counts, so the flow's noise band between
runs is zero.

## Null run

The null run calls both tool steps with `-no_edits`. Its stages took
4,192 s (post-CTS, of which the schedule step 4,073 s), 539 s (global
route), 3,938 s (detailed routing on three cores), 809 s (trim) and 54 s
(final). Its post-CTS and global-route databases equal the baseline's to
the picosecond in the stage judge. Its trim step timed the routed block at
setup WNS −1.2791 ns and TNS −236.04 ns over both modes, chose 74 edits,
applied none, routed the whole block again in its ECO session (490 s, no
router violation) and kept the copy: WNS −1.2798 ns, TNS −235.63 ns, the
same 22 hold failures. Its record (`runs/core/records_60f8bcf/null/`) reads, func mode at
the slow corner, setup WNS −1.280 ns, TNS −117.8 ns and 207 failing
endpoints, and at the fast corner 11 hold misses (−0.059 ns), within
1 ps of the baseline's WNS and 0.21 ns of its TNS; cell area and signoff's
counts are the baseline's. That is the noise band of the tool flow against
the baseline.

The confirm script, run on the null trim step's graph, schedule and menu
against the final block, upheld 148 reasons, rejected none, and could not
check 288; every failing endpoint had a reason. The 288 are shortfalls of
the re-solve without edits, whose detail names no broken limit.

## Bars of the tool

`runs/core/records_60f8bcf/compare.md`, written by `make compare BLOCK=core` from the four
records, meets 12 bars and misses 6: setup TNS and WNS in both modes, cell
area, fanout, DRC, routing and logic equivalence are met; hold at the fast
corner (46 violations against the baseline's 11), slew and capacitance pins
(21 and 66 against 20 and 64), the upheld reasons (26 of 112) and the
tool's run time (5,474 s against 2,400 s) are not.


## Tool run (skew)

The skew run's stages ran from the same CTS database: the schedule step,
the post-CTS repair and the two hold sessions (5,075 s), global route
(239 s), detailed routing (2,956 s on five cores), the trim stage (463 s)
and the final stage (49 s). signoff and the judge then timed the final
block (`runs/core/records_60f8bcf/skew/`, written by `make record BLOCK=core RUN=skew`):

| Figure, func mode (test mode equal) | base | skew |
|---|---|---|
| setup WNS, slow corner (ns) | −1.279 | −0.214 |
| setup TNS, slow corner (ns) | −118.0 | −0.823 |
| failing setup endpoints, slow corner | 208 | 10 |
| hold WNS, slow / fast corner (ns) | +0.005 / −0.060 | −1.139 / −0.389 |
| failing hold endpoints, slow / fast corner | 0 / 11 | 50 / 46 |
| hold TNS, slow / fast corner (ns) | 0 / −0.303 | −16.475 / −4.901 |
| slew / capacitance pins over (signoff, slow corner) | 20 / 64 | 21 / 66 |
| clock slew, worst (ps) | 79 | 157 (11 pins over 150 at the typical corner) |
| clock insertion delay / spread (ns, signoff) | 2.386 / 1.919 | 2.682 / 2.825 |
| cell area (um2) / placed cells | 374,841 / 29,091 | 374,046 / 29,156 |

The tool run took setup at the slow corner from −1.279 to −0.214 ns and
its TNS from −118.0 to −0.8 ns, but it breaks hold: 50 endpoints at the
slow corner and 46 at the fast one, almost all instruction cache SRAM
inputs (`u_icache.u_array.u_way0_data/A_REN` −1.139 ns and its address
pins from `u_icache.state`, and its data inputs from `u_bus.refill_line`).
The cause is one of the schedule step's edits: it put
`nss_s1_S9_1` (`sg13g2_dlygate4sd1_1`) ahead of that SRAM's clock pin, and
the cell stands beside its driver `delaybuf_50_core_clk` at (237.6,
691.7) um, 250 um from the pin at (235.1, 941.2) um. The edit menu had
measured that option (`O2150` in the first round's `r1.menu.tsv`) at
0.210 ns of delay and 41 ps of typical-corner slew, with the cell where
`insert_buffer` put it, next to the pin. The pin faces the way-1 tag SRAM
(y from 740.9 to 859.7 um) across an 82 um channel that the macros' halos
close, so the round's legalization moved the cell below that SRAM. Routed,
it drives the SRAM's clock with a 1.21 ns slew at the slow corner (0.71 ns
at the typical corner, against the 150 ps clock slew limit), so the SRAM
is clocked late and its inputs miss hold. The same run's stage judge read hold met after the post-CTS stage
(+0.136 ns slow, +0.008 ns fast) and hold missed after global route
(−0.264 ns and −0.160 ns), where the stock repair fixes setup only.

The trim step timed the routed block in its own sessions at setup WNS
−0.2140 ns, TNS −1.6452 ns over both modes, 20 failing setup and 92
failing hold endpoints, chose 34 edits (clock buffers of drive 2 ahead of
gates and SRAMs, and resizes) and routed them in its ECO session with no
router violation. The copy read WNS −0.2157 ns, TNS −1.3399 ns and 48 hold
failures with a worst hold of −0.3879 ns; WNS was 1.7 ps worse, beyond the
1 ps that the keep rule allows, so the trim was rolled back and its edits
stand in `change.rejected.tcl`. None of them touched `nss_s1_S9_1`. The
trim step took 460 s (ECO route 357 s).

The confirm script, run on the trim step's graph, schedule and menu
against the final block, upheld 26 reasons, rejected none and could not
check 86, and every failing endpoint had a reason, so it fails. The 86 are
shortfalls of the re-solve without edits after the roll-back: their detail
names no broken limit (the engine writes that the edits were not applied)
or, for the instruction cache's way-0 data SRAM address pins, no node, and
the confirm script cannot re-time a reason that names neither.


## Stage figures

`judge/stage.sh` timed each stage database in one `sta` session per mode and
corner, with placement-estimated parasitics and the 5% derates. These are
not sign-off figures: signoff's RC corners and extracted wires come only
after routing. Both modes give the same setup figures at these stages.

| Run and stage | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold WNS slow / fast (ns) |
|---|---|---|---|---|
| tree, CTS database (`tree/cts_judge.tsv`) | −2.557 | −283.3 | 227 | −1.649 / −0.753 |
| base, after the post-CTS stage (`base/post_cts_judge.tsv`) | −1.387 | −68.6 | 205 | +0.091 / +0.013 |
| null, after the post-CTS stage (`null/post_cts_judge.tsv`) | −1.387 | −68.6 | 205 | +0.091 / +0.013 |
| skew, after the post-CTS stage (`skew/post_cts_judge.tsv`) | −0.726 | −22.6 | 84 | +0.136 / +0.008 |
| base, after global route (`base/grt_judge.tsv`) | −1.100 | −79.5 | 180 | +0.105 / +0.014 |
| null, after global route (`null/grt_judge.tsv`) | −1.100 | −79.5 | 180 | +0.105 / +0.014 |
| skew, after global route (`skew/grt_judge.tsv`) | −0.004 | −0.004 | 1 | −0.264 / −0.160 |

The null run equals the baseline to the picosecond at both stages, so the
schedule step with `-no_edits` leaves the design untouched. Before routing
the tool run's TNS is a third of the baseline's after the post-CTS stage
and setup is all but met after global route, but hold then fails at both
corners (4 endpoints at the slow corner, 6 at the fast one): the
global-route stage repairs setup only, and its repair took the hold room
that the schedule step's clock shifts had left.

Before the guard on the fast session, the same base stage read −1.831 ns
after the post-CTS stage: two hold cells of 0.62 and 0.66 ns sat on the
data cache tag's read path into `g_btb.u_btb.u_tag_ram/A_ADDR[0]`.

## Schedule step

From the skew run's log (`build/flow/core_skew.s8.log`, the package's own
one-corner sessions with placement-estimated parasitics, both modes
counted, before the stock repair):

```
r1: WNS -2.5572 ns, TNS -566.6425 ns, 454 failing setup endpoints, 250 failing hold endpoints, 78492 terms
r1: 73 edits applied, 4 left out
r2: WNS -1.3314 ns, TNS -106.8734 ns, 214 failing setup endpoints, 418 failing hold endpoints, 82960 terms
r2: 44 edits applied, 7 left out
r3: WNS -1.3099 ns, TNS -91.2109 ns, 152 failing setup endpoints, 310 failing hold endpoints, 85938 terms
r3: 26 edits applied, 0 left out
final: WNS -1.3099 ns, TNS -89.2507 ns, 136 failing setup endpoints, 306 failing hold endpoints
run time export        952.9 s
run time menu          286.1 s
run time engine       3557.0 s
run time edit           88.7 s
run time total        5014.0 s
```

The first round was solved nine times: each time the engine promoted one
more register of `R` (the instruction cache's refill counter bits, among
others) into a node of its own, and the package exported and solved the
round again, until the package's limit of nine solves for the step
(three for each round) stopped the promotions; rounds 2 and 3 were solved
once each. The engine's rounding
took most of each solve. The step took 5,014 s, the null run's 4,073 s,
against the limit of 2,400 s for both steps together. Eleven edits were
left out as realization shortfalls, because an earlier edit of their round
had filled the leaf (`clknet_2_0_0_u_pipeline.decode_clock` would have
driven 14 loads).

## How the period was chosen

P is chosen from the reports, once, so that the routed baseline's
slow-corner WNS lies between 5% and 10% of P. Three periods were tried:

| P (ns) | Flow | Routed setup WNS, func, slow | Share of P | Record |
|---|---|---|---|---|
| 10.0 | hold repaired in the flow's two-corner session | −4.973 ns | 49.7% | commit 1f8f602, `runs/core/records_60f8bcf/base` of that commit |
| 9.4 | hold one corner a session, fast session guarded | −1.279 ns | 13.6% | this record |
| 9.8 | the same | −0.286 ns | 2.9% | `runs/core/period_9.8` |

At 10.0 ns the flow itself was at fault: its two-corner session read hold
misses on core-to-bus paths that one-corner sessions do not see, padded them
with 1,941 hold buffers that crowded the bus port logic, and the routed
block lost about 3 ns on the stretched nets and their slews. With the bus
clock divider clocked from the root and hold repaired one corner a session,
the judge read the 10.0 ns base at −0.107 ns after global route, so the
routed block would have missed by less than 5% of P, and P = 9.4 ns was
chosen to put the WNS near 7.5% of P. At 9.4 ns the routed block's critical
delay was 10.68 ns, longer than at 10.0 ns: synthesis maps to P, and the
tree builder clocked the data cache's tag SRAM 1.43 ns after the gates it
feeds. P = 9.8 ns puts the 5% to 10% band over critical delays of 10.29 to
10.78 ns, and the 9.4 ns block's 10.68 ns at 9.0% of P.

The 9.8 ns attempt ran in a separate checkout of commit ff52c62 whose
`flow/core/core.sdc`, `signoff/core.limits.toml` and `designs/core.json`
set the period to 9.8 ns (bus clock 19.6 ns): tree, base run, signoff and
judge, recorded in `runs/core/period_9.8/` (the record names commit
ff52c62 with uncommitted changes, which are those three settings). The
judge read −0.157 ns after global route and −0.286 ns routed (20 failing
endpoints, TNS −1.9 ns), 2.9% of P; signoff's antenna check failed on 5
nets at SRAM BIST pins. Its worst path is the same one, from the data
cache's tag SRAM (clocked at 2.442 ns) to the product gate's enable
(clocked at 1.027 ns), with 2.98 ns of logic after the SRAM against
3.53 ns at 9.4 ns. The critical delay fell from 10.68 to 10.09 ns for a
period 0.4 ns longer, so the routed WNS is not a smooth function of P on
this block, and all three periods miss the band. P = 9.4 ns stays frozen,
since the tool runs start from its CTS database; the miss is listed in
the README's known issues.

## History

The records of the P = 10.0 ns runs (base 1f8f602, rerun a8dca9f, null
50631ae, skew 85279fb) stand in the repository's history. Their routed
blocks came from the flow's two-corner hold repair, and the skew run's
block had 56 open nets from a fault of the routing repair's fallback
(since fixed), so they measure neither the baseline nor the tool.

| Run | What failed | Fix |
|---|---|---|
| core base, P = 9.3 ns | detailed placement (DPL-0036) beside the bus port logic after 1,551 hold buffers | bus inputs held for 10% of the bus period outside; P = 9.6 ns |
| core base, P = 9.6 ns | stored database 1.5 ns worse than the repair's own session: chained repair buffers and legalization | hook removes chained repair buffers; P = 10.0 ns |
| core base, P = 10.0 ns | clock fanout 16 on short H-tree segments | CTS_BUF_DISTANCE 50; tree rebuilt |
| core base, rerun, null | global route stopped with GRT-0232 in the third antenna repair round, after jumpers | MAX_REPAIR_ANTENNAS_ITER_GRT = 2 |
| core base, rerun, null | global route stopped with GRT-0232 in the second round, two cells over by one track | `-allow_congestion`; detailed routing clears it |
| core base | global route stopped again with GRT-0232 inside `repair_antennas`, whose own incremental route `-allow_congestion` does not reach | MAX_REPAIR_ANTENNAS_ITER_GRT = 1 |
| core skew | global route stopped twice with GRT-0232 in the incremental route after the global-route repair, on cells of zero capacity beside the bus input ports | every incremental route gets `-allow_congestion` |
| core base, skew | the base's routes ended with overflow; the skew's antenna repair stopped with DPL-0036 on a diode inside an SRAM's halo | the incremental routes keep the router's 50 iterations; `repair_antennas` gets `-allow_congestion`, and a diode in an SRAM halo is moved out beside its pin (`flow/common/route_repair.tcl`) |
| core base, P = 10.0 ns | routed WNS −4.973 ns from 1,941 hold buffers of the two-corner session | bus divider clocked from the root (`flow/common/bus_clock_tap.tcl`), hold one corner a session (`flow/common/hold_step.tcl`) |
| core base, P = 9.4 ns | the fast hold session put hold cells on slow-corner critical SRAM read paths (stage judge −1.831 ns) | the fast session leaves nets below 0.8 ns of slow-corner setup slack untouched |

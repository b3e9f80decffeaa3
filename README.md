# nsukka-skew

nsukka-skew is a post-CTS useful-skew tool for IHP SG13G2 blocks built with
OpenROAD. It schedules clock arrivals at SRAM clock pins, integrated clock
gates and the registers next to them, realizes the schedule as clock-tree
edits, and reports a proven reason for every endpoint left failing. A C++
engine (`engine/`) computes the schedule from files that a Tcl package
(`tcl/`) exports from `openroad`, and the package applies the edits that come
back.

The tool runs twice in a block's flow: the schedule step right after clock
tree synthesis, ahead of the stock repair, and the trim step on the routed,
extracted block. Each step writes a replayable change list (`change.tcl`), an
arrival table (`arrivals.csv`) and a reason report (`reasons.rpt`).

## Quick start

You need OpenROAD with the flow scripts in `$FLOW_HOME`, the IHP SG13G2 kit
with its SRAMs in `$PDK_ROOT`, and `signoff` on the path. The engine builds
with CMake against LEMON and GLPK, and its oracle test needs OR-Tools in
`/opt/or-tools` (it fails without it). From the repository's root:

```sh
apt-get install liblemon-dev libglpk-dev cmake g++ make tcllib  # as CI installs them
.ci/run                                         # the CI test, on every core
make skew-engine                                # build/engine/skew_engine
make flow BLOCK=core_small RUN=skew NUM_CORES=4 # tree, schedule step, routing, trim step
make record BLOCK=core_small RUN=skew           # signoff, judge and confirm script
```

`make flow` builds the clock tree (run `tree`) before the run itself, and
skips every stage whose inputs are unchanged. In a clone of commit 9ba2795
on 3 cores of a machine with a load of about 20 on 15 processors, the tree
and the core_small tool run took 2,428 s, 1,721 s of it in detailed routing.
The schedule step writes its three outputs to
`build/flow/core_small/skew/skew/schedule/` and the trim step to
`build/flow/core_small/skew/skew/trim/`, each with the step's log
(`nsukka_skew.log`). The final block is
`build/flow/core_small/skew/results/ihp-sg13g2/core_small/skew/6_final.odb`.
`make record` writes `runs/core_small/skew/`. `RUN=null` runs the tool flow
with both steps' edits suppressed, and `make core_small` runs the baseline.

The full-size runs are make targets outside CI, which take hours and most
of the machine: `make core-base`, `core-rerun`, `core-skew` and `core-null`
each rebuild one run of the core and record it under `runs/core/`, and
`make core-release` makes all four and compares them against the bars
(`runs/core/records_60f8bcf/compare.md`). The runs guide (`doc/runs.rst`) describes the
runs and their judging, and `doc/commands.rst` the two commands and the
setup file.

## Documents

| Document | Contents |
|---|---|
| doc/user_guide.rst | what the tool does, its limits and their defaults, how each bar is measured |
| doc/commands.rst | the two commands, the setup file and the outputs |
| doc/formats.rst | the exchange formats between the package and the engine |
| doc/engine.rst | the scheduling problem and the engine's steps |
| doc/core.rst | the core test block: function, ports, clocks, modes, resets |
| doc/floorplan.rst | the floorplan and flow of the core blocks |
| doc/design_review.rst | the review table of the plan |
| doc/l2.rst | the L2 slice test block: function, ports, pipeline, ordering rules, clocks, modes, resets, floorplan, models |

## Building and testing

The test command is `.ci/run`. It installs the packages it needs, lints the
RTL and builds the engine, and then runs four lanes side by side, each line
marked with its lane:

| Lane | Steps |
|---|---|
| flow | `make tree` and `make flow BLOCK=core_small RUN=skew` (schedule step, post-CTS repair, global and detailed routing, wire stage, trim step, final stage), `signoff run signoff/core_small.toml -D run=skew --only parasitics`, then the judge (`judge/judge.sh core_small skew`) and the confirm script (`confirm/flow.sh core_small skew`) on signoff's netlist and parasitics |
| unit | engine unit tests, smoke testbench on `core_small`, the branch target buffer's restart test on `core`, judge and confirm self-tests, realization tests, the two-corner case, the SRAM floorplan, stage cache and reset structure tests, the record readers, the L2 slice's bench (`tb/l2/run.sh`), signoff's design and bench checks of the slice and of the dropped core, and the dropped core's directed tests |
| package | package tests |
| faults | planted-fault table, once the tree is built, and the L2 slice's planted faults |

The flow lane gets every core, and the other lanes run at a lower priority.
A failing or missing step in any lane fails CI, and the run ends with the
start, length and status of every step (`build/ci/steps.tsv`).
In a clean clone of commit ce87ae4 CI passed in 650 s, within the
twenty-minute aim: the core_small skew run took 550 s and the package tests
391 s beside it. CI has since grown past the aim: in a clean clone of
commit 46a15ea on an otherwise idle machine it took 1,624 s, the
core_small skew run 1,425 s and the package tests 1,245 s beside it, and
in a clean clone of commit 3cd1116, beside the record step of a full-size
run, it took 1,425 s (core_small skew run 1,229 s, package tests 1,046 s),
and in a clean clone of commit a790e6b on an otherwise idle machine
1,337 s (core_small skew run 1,145 s, package tests 1,011 s).
The
package tests have gained cases that run timing sessions of their own
(slew margin, far driver, shares); how much each lane slows the other was
not measured. `make model` runs the L2 slice's Murphi models outside CI
(about ten minutes).

## Status

The core's RTL was repaired after its records: the branch target buffer
writes in the redirect cycle, so only the first fetch after a restart goes
unpredicted (testbench run `btb_restart`, in CI), and the bus port's done
toggle is reset from the synchronized core reset (`tests/flow/reset_structure.sh`,
in CI). Each flow stage now hashes its own scripts and every project file
that its Tcl and SDC files source (`tests/flow/stage_cache.sh`, in CI).
The core was laid out again at commit 04c702e and recorded at
commit ab2e102 (`runs/core`, `runs/core/README.md`). Base, rerun and null
agree (setup WNS −1.216 ns, TNS −78.235 ns over 196 endpoints in both
modes, no fast hold failure), and signoff's crossing and structure checks
pass in all four runs. On this netlist the tool's skew run misses six bars
of `runs/core/compare.md` (25 met, 11 unmet): setup TNS improved by 33%
(−52.286 ns) against 40%, WNS fell to −1.398 ns at the slow corner and to
5.268 ns at the fast one, two fast-corner hold failures (−0.008 ns), 9 slew
pins at the typical corner against 8, and 10 of 320 reasons withheld. Its
trim step measured 87 edits that would have taken TNS to about −42.9 ns
and undid them because 7 clock pins passed the 0.150 ns slew rule. The
dropped core was laid out again at the same commit and recorded at commit
281e8ad (`runs/core_drop/records_281e8ad`): its baseline's setup WNS moved
to −1.695 ns, 15.9% of P = 10.65 ns, outside the band of 5% to 10%. Its
period was therefore chosen again on the repaired RTL: three attempts
(11.45, 11.1 and 10.85 ns, their order set before any had routed) routed
at 9.4%, 7.6% and 6.2% of P, and the period is frozen at the first,
11.45 ns (commit 6e9b970, `runs/core_drop/README.md`). At that period base,
rerun and null agree (setup WNS −1.082 ns, TNS −4.550 ns over 13 endpoints
in each mode, 3 fast hold failures), and the tool's run meets 30 of 36 bars
of `runs/core_drop/compare.md`: WNS −0.884 ns, no hold failure, area
−0.3%, 30 of 30 reasons upheld and both steps in 971 s, but setup TNS
−4.691 ns, 3% worse where the bar asks for 40% better, fast-corner setup
WNS 0.116 ns lower and 6 slew pins at the slow corner against 1 (each
unmet in both modes).

The electrical bar is now judged in each mode and corner against that
corner's baseline and band (`flow/common/compare_runs.tcl`). Judged so,
release 1.0's records do not meet every bar: capacitance at the typical
corner (21 pins against 19) and at the fast corner (15 against 13) is
unmet, and their reports list too few items to judge slew at the fast
corner, fanout and the test mode, so
`runs/core/records_60f8bcf/compare.md` gives 18 bars met and 10 unmet.

Release 1.0 is the code of commit 960187e, which merged the tool and flows
with which the core's four full-size runs were recorded at commit 60f8bcf
(`runs/core/records_60f8bcf`). As judged when it was released, with the
largest electrical count over the corners, every bar was met, 18 of 18:
setup TNS improved by 86% (−145.17 to −19.89 ns) in both modes,
fast-corner hold is met in both modes, WNS at both corners, slew,
capacitance and deck DRC are no worse than the baseline's (slew 17 and
capacitance 23 pins against 17 and 24, deck 0 against 0), cell area grew
by 0.3% against 3%, logic is proved equal, every failing endpoint's
reason is upheld (142 of 142), and both steps took 1,736 s against
2,400 s. The tool's outputs of that skew run (change lists, arrival tables
and reason reports of both steps) are kept under `runs/core/records_60f8bcf/skew`.

Release 1.0 leaves these open, each in the known issues below: the
baseline's slow-corner WNS lies outside the band of 5% to 10% of P that the
requirement assumes (15.3%, after three period attempts); signoff's
antenna check fails in every run (4 nets in the baseline, 7 in the skew
run) and `compare.md` has no antenna row, so the DRC bar read with antennas
is missed; signoff's electrical check fails in every run at SRAM pins that
face a channel closed by the halos; and the realized tree passes the
tool's caps (spread 2.287 ns against 2.033 ns, latest arrival 3.591 ns
against 3.586 ns) with no bar row to judge it.

`make core-release NUM_CORES=12` was run once from a clean clone of commit
4f72659 (the code of release 1.0 with later records and text) and took
3 h 26 min on 15 processors at a load of about 11. It reproduced the
records of commit 60f8bcf:

| Figure | Records at 60f8bcf | Rebuild of 4f72659 |
|---|---|---|
| base, rerun and null setup WNS / TNS (ns) | −1.439 / −145.17 | −1.439 / −145.17 |
| skew setup WNS / TNS (ns) | −1.239 / −19.887 | −1.239 / −19.887 |
| fast-corner hold failures, base and skew | 0 / 0 | 0 / 0 |
| slew / capacitance pins, base and skew | 17, 24 / 17, 23 | 17, 24 / 17, 23 |
| cell area, base and skew (um²) | 376,659 / 377,931 | 376,659 / 377,931 |
| antenna nets, base and skew | 4 / 7 | 4 / 7 |
| reasons upheld | 142 of 142 | 142 of 142 |
| bars of `compare.md` | 18 of 18 | 18 of 18 |
| schedule + trim step (s) | 651 + 1,085 = 1,736 | 1,150 + 1,204 = 2,353 |
| skew trim's ECO detailed route (s) | 291 (36 nets changed, 493 rewired) | 768 |
| null run's steps (s) | 478 + 2,044 = 2,522, of it 1,647 s of detailed routing (no net changed, 676 rewired) | 626 + 1,446 = 2,072, of it 908 s of detailed routing (no net changed) |

In the rebuild the skew run's steps took 2,353 s, 47 s under the bar, and in
the records the null run's took 2,522 s, 122 s over it, because its trim
routed the whole block again with no net changed.

### Second release

The second release takes the tool to the L2 slice and to the core after its
netlist drop, with floorplans that have rows in front of every SRAM pin
edge and the tool fixes that the first release's runs called for. Its parts
stand as follows (figures name their commit and run):

| Part | State |
|---|---|
| floorplan rule | `flow/common/sram_check.tcl` stops macro placement when an SRAM pin edge does not face rows one halo plus 40 um deep, and `sram_place.tcl` stands second rows a channel of rows inside the edge rows and stops on a second row that closes its channel; `tests/flow/sram_floorplan.sh` (CI) sees the check fail on the first release's core (7 faults) and pass on the slice's and the dropped core's plans |
| tool fixes | slew limit from the setup; caps held at their entry value, a 0.14 ns guard band and a per-round cap check; menu guard against moves onto emptied nets; bounded trim route with antenna repair on rerouted nets and no route without an edit; antenna and clock latency/spread rows in `compare.md`, the latter measured by the judge; package tests 384 of 384 in the CI run of commit e613a6b; the engine's reasons probe each chunk's first programs and end a solve that a promotion repeats at its proofs (the slice's first solve 1,420 s to 42 s on three threads, identical schedules and reasons on the slice's and the core's recorded graphs, `doc/engine.rst`); the schedule step bounds the mean arrival of each clock's registers so that registers on port paths stay within signoff's distance of it (`doc/commands.rst`); an undo no longer meets a net that a later edit of its round deleted (package test `undo`) |
| L2 slice | new floorplan (core 1300.32 x 1111.32 um), period frozen at 9.35 ns after two attempts (routed WNS −0.550 ns, 5.9% of P, `runs/l2/README.md`); setup file written from the user guide alone, which was corrected in eight places; base, rerun, null and the tool's first skew run recorded at commit 83b57ea: `runs/l2/compare.md` 23 of 24 bars met (20 of 21 before the electrical bar was judged per corner), setup TNS −60.23 ns to 0 in both modes, no hold failure, antenna 0, cell area +1.1%; unmet: both steps 3,088 s against 2,400 s (see known issues) |
| netlist drop | specification (doc/core.rst, section Netlist drop) and its Murphi model (`make model`, 14 of 14 checks in 521 s on three threads), reviewed with eight findings taken into the specification; RTL (`core_drop`, 22,307 standard cells synthesized, `core` and `core_small` proved equal to their netlists before the drop); flow configuration `flow/core_drop` (four columns of SRAMs, core 1726.96 x 854.28 um); first period attempt at 10.1 ns routed at −1.773 ns (17.6% of P, `runs/core_drop/README.md`); the second, at 10.65 ns, routed at −0.738 ns (6.9%, inside the band) and the period was frozen there for the RTL before the repair (commit 57d431d); testbench with a port-only top (signoff's design and bench checks, 12 runs) and an inside top, every directed test of the specification passing and each seen to fail on a planted fault (`make core_drop-bench`, outside CI; CI runs the signoff bench checks and the inside top's 18 directed runs); `make core_drop-release NUM_CORES=16` run once in a clean clone of 57d431d (4 h 25 min on 15 processors): base, rerun and null identical (setup TNS −8.459 ns over 47 endpoints), and the tool's first run, as it came, took setup TNS to −0.301 ns in both modes (96% better) with no hold failure, area +0.3% and both steps in 1,251 s; `runs/core_drop/records_57d431d/compare.md` 21 of 24 bars met judged per corner (19 of 21 before), unmet: slew at the slow corner in both modes (182 pins on the unbuffered `test_mode` net) and one withheld option behind a reason (see known issues); laid out again with the repaired RTL (built at commit 04c702e, recorded at 281e8ad, `runs/core_drop/records_281e8ad`): baseline WNS 15.9% of P, outside the band, 35 of 36 bars met; period chosen again on the repaired RTL, three attempts at 11.45, 11.1 and 10.85 ns all inside the band (9.4%, 7.6%, 6.2%), frozen at 11.45 ns (commit 6e9b970); base, rerun and null there identical (setup TNS −4.550 ns over 13 endpoints), the tool's run 30 of 36 bars (`runs/core_drop/compare.md`), unmet: setup TNS −4.691 ns against a bar of −2.730 ns, fast-corner setup WNS 6.520 against 6.636 ns and 6 slow-corner slew pins against 1, each in both modes |

The figures below name the commit and run that made them. Full-size runs are
make targets outside CI (`make core-base`, `core-rerun`, `core-skew`,
`core-null`, or all four with `make core-release`); each rebuilds its run
from committed files and records it under `runs/`. `runs/core/README.md`
gives each run's figures and what limited them.

| Part | State |
|---|---|
| specification, exchange formats, review table | landed; exchange formats at version 2 (leaf fanout) |
| core and core_small RTL, smoke testbench | landed; passes in CI (commit ce87ae4) |
| engine, package, confirm script, judge | landed; CI passed in a clean clone of commit 960187e in 1,144 s on a machine otherwise idle (package 314 of 314, realization 108 of 108, engine 133 of 133, confirm 76 of 76) |
| core_small flow in CI | schedule step, routing, wire stage, trim step, judge and confirm script; 1,025 s of the 1,144 s CI run of commit 960187e, beside the package tests (588 s) |
| full-size core runs | base, rerun, null and skew at P = 9.4 ns of the repaired RTL, built at commit 04c702e and recorded at ab2e102 (`runs/core`); those of release 1.0 recorded at commit 60f8bcf (`runs/core/records_60f8bcf`); the base runs of commits 8c8280e and e696818 in `runs/core/base_*` and the skew runs of commits 8c8280e, 2f84ca1, 33b2647, bd959c6, f61dfbd, 9fc8dd4 and 19564c3 in `runs/core/skew_*` |
| bars of the tool | `runs/core/compare.md` (repaired RTL): 25 met, 11 unmet (setup TNS 33%, WNS at both corners, fast hold, typical-corner slew, 10 reasons withheld); `runs/core/records_60f8bcf/compare.md` (release 1.0): 18 met, 0 unmet as judged then, 18 met and 10 unmet judged per corner; both steps 1,815 s and 1,736 s against 2,400 s |
| L2 slice | specification (`doc/l2.rst`), Murphi models (`make model`, 18 of 18 checks), RTL and testbench (55 of 55 runs of the bench with the inside view, 12 of 12 planted faults, and signoff's design and bench checks with 11 runs, in CI; coverage 100% of lines and branches, run once outside CI; mutants 29 of 30 over all modules and 19 of 20 in control logic, by signoff outside CI on a machine at a load of about 17); flow configuration `flow/l2`, whose period and runs on the second floorplan are in the second release's table; on the first floorplan the period was chosen at P = 9.0 ns after three attempts (routed slow-corner WNS −0.608 ns, 6.8% of P), and its base and rerun were recorded with signoff and the judge, the rerun's final database equal to the base run's byte for byte (`runs/l2/first_floorplan`, records at commits ff3c8cc and 38f5608) |

The judge timed signoff's netlist and parasitics one mode and corner a
session; the test mode gives the same figures as the func mode:

| Run | Setup WNS, slow (ns) | Setup TNS, slow (ns) | Failing setup | Hold WNS slow / fast (ns) | Failing hold slow / fast |
|---|---|---|---|---|---|
| base | −1.439 | −145.2 | 206 | +0.115 / +0.016 | 0 / 0 |
| rerun | −1.439 | −145.2 | 206 | +0.115 / +0.016 | 0 / 0 |
| null | −1.439 | −145.2 | 206 | +0.115 / +0.016 | 0 / 0 |
| skew | −1.239 | −19.89 | 71 | +0.028 / +0.003 | 0 / 0 |
| base (8c8280e) | −1.440 | −145.4 | 207 | +0.115 / +0.016 | 0 / 0 |
| skew (8c8280e) | −1.240 | −19.98 | 71 | +0.024 / +0.001 | 0 / 0 |
| base (e696818) | −1.436 | −144.8 | 207 | +0.113 / +0.015 | 0 / 0 |
| skew (2f84ca1) | −1.143 | −20.08 | 71 | +0.023 / +0.001 | 0 / 0 |
| skew (33b2647, bd959c6) | −1.240 | −20.46 | 74 | +0.023 / +0.001 | 0 / 0 |
| skew (f61dfbd) | −1.138 | −17.97 | 64 | +0.023 / −0.026 | 0 / 1 |
| skew (9fc8dd4) | −0.776 | −7.09 | 36 | +0.040 / −0.013 | 0 / 1 |
| skew (19564c3) | −0.601 | −1.66 | 9 | +0.146 / +0.000 | 0 / 0 |

In the skew run of commit 60f8bcf the schedule step took 651 s at a mean
load of 8.9 on 15 processors and the trim step 1,085 s
(`runs/core/records_60f8bcf/skew/figures.tsv`), 1,736 s in all. The trim step stood stopped
for 428 s of that while a CI run started, so it worked for about 657 s
(799 s at commit 8c8280e, at a load of 6.2).

## Known issues

Each entry is a missed target, a failing test or a part not yet built.

- On the repaired core (built at commit 04c702e, `runs/core`) the tool's
  first run misses six bars: setup TNS 33% better (−78.235 to −52.286 ns)
  against 40%, slow-corner WNS −1.398 against −1.216 ns, fast-corner WNS
  5.268 against 5.331 ns, two fast-corner hold failures of −0.008 ns at
  registers, 9 slew pins at the typical corner against 8, and 10 reasons
  withheld, where an option that the step did not apply would fix the
  endpoint. The trim step measured 87 edits that would have taken TNS to
  about −42.9 ns per mode and WNS to −1.261 ns, and rolled them back
  because they took 7 clock pins past 0.150 ns of typical slew. The branch
  target buffer's SRAM enables now follow the redirect, whose paths start
  at the data cache's tag SRAM, and in the skew run they fail by up to
  0.917 ns while no such pin fails in the baseline. Why the schedule step
  gained less on this netlist than on release 1.0's was not traced; this
  is the first attempt on it, and the run was made at a load of 16 to 73
  on 15 processors.
- On the dropped core at its new period of 11.45 ns (`runs/core_drop`,
  commit 6e9b970), the tool's first run misses three bars, each in both
  modes: setup TNS −4.691 ns against the baseline's −4.550 ns (the bar
  asks for −2.730 ns), fast-corner setup WNS 6.520 ns against 6.636 ns,
  and 6 slow-corner slew pins against 1. The schedule step's gain shows
  after post-CTS repair (stage judge, setup TNS −0.301 ns against
  −1.347 ns) and is gone after global route (−0.858 against −0.589 ns) and
  detailed route: the routed block entered the trim step at −16.509 ns over
  both modes against the baseline's −9.100 ns, with SRAM address inputs of
  the branch target buffer and instruction cache failing from the
  pipeline's `memory_valid`, and the trim step's 23 edits took it to
  −9.382 ns. The step plans on placement-estimated parasitics, which read
  the baseline's TNS at −0.589 ns where routing gives −4.550 ns. The slew
  misses are the baseline's `A_DIN[31]` and five `A_BM` inputs of the data
  cache's data SRAMs at 0.605 ns against 0.595 ns; how the skew run's
  layout put them over the limit was not traced. This is the first attempt
  at this period. The baseline fails signoff's electrical check on one
  pin (`A_DIN[31]` of the instruction cache's way-0 tag SRAM, 0.626 ns
  against 0.595 ns) and has three fast-corner hold failures (−0.026 ns in
  all).
- The dropped core's baseline WNS is set by one net: in every layout of
  the repaired RTL the flow leaves `_37990_` (`sg13g2_o21ai_1`) driving the
  multiplier's clock gate enable across about 450 um unbuffered (152 fF,
  2.27 ns of slew at 11.45 ns), and its setup repair stops on that endpoint
  after the tree. The gate enable's routed slack was −1.695, −0.377,
  −0.838 and −1.082 ns at 10.65, 10.85, 11.1 and 11.45 ns, so the share of
  P at which the period attempts routed depends more on how that net is
  left than on P. Why repair leaves it unbuffered was not traced.
- The repaired RTL's records at 10.65 ns (`runs/core_drop/records_281e8ad`)
  start from a baseline outside the band (15.9% of P) and miss the
  run-time bar (2,694 s against 2,400 s at a load of 13 to 29); the period
  was chosen again and these records are kept as they came.
- Release 1.0's records (`runs/core/records_60f8bcf`) keep only the
  failing electrical items that fit in their reports, five a check, so
  `compare.md` cannot judge slew at the fast corner, fanout or the test
  mode from them and lists those rows as unmet. The row that checks that
  every electrical item is on record appears only when one is not, so the
  bar count differs between blocks.
- The branch target buffer's restart test times each case between two
  stores on the bus, which leaves on every second root cycle, so a span
  that is off by one cycle is caught only half the time. The failures that
  the test was written for are even.
- The reset structure test reads the RTL, not the netlist, and Yosys's
  clean-up drops registers whose outputs are unused, so the test never
  sees them. It accepts a bus-domain register reset by the core's
  synchronizer and leaves the timing of that release to STA. Signoff's
  crossing check, which the run records now include, covers the final
  netlist.
- The stage cache hashes the project's files that a stage's Tcl and SDC
  files source, but not the flow scripts' or the platform's own files
  (an update of the flow scripts reruns nothing), not a file that a
  script reads without `source` (such as the kit's DRC deck in the wire
  stage), and not a `source` that a script builds at run time. When the
  engine is not built, its path in the checkout enters the tool runs'
  hashes.
- The core's bench checks a re-offer after a bus reset within 12 bus
  cycles after E3, looser than the specification's "right after E3", and
  the core's and the slice's benches drive their resets low a quarter
  period after time zero without the ten root cycles with both resets
  high that the specifications now give for a simulator that starts at
  random; their port checks start at E2 instead.
- `core_small` failed signoff's size check in a base layout of the
  repaired RTL on three processors (7,503 cells against at most 7,500);
  the record of that layout was not kept, and the check was not run on
  earlier netlists.

- The baseline misses the WNS condition at three periods. Routed and
  extracted, the slow-corner setup WNS was −4.973 ns at P = 10.0 ns (49.7%,
  with the flow's earlier two-corner hold repair; commit 1f8f602),
  −1.279 ns at P = 9.4 ns (13.6%, commit da84017; −1.439 ns, 15.3%, in the base run of commit 60f8bcf) and −0.286 ns at
  P = 9.8 ns (2.9%, `runs/core/period_9.8`, made in a checkout with the
  period set to 9.8 ns), against 5% to 10%. The best figure is the
  9.8 ns one, 2.1 points below the band (9.4 ns lies 3.6 above). What
  limits it: the WNS rests on one path, from the data cache's tag SRAM to
  the clock gate enables, whose SRAM the tree builder clocks 1.4 ns after
  the gates, and the logic after the SRAM took 3.53 ns at 9.4 ns and
  2.98 ns at 9.8 ns, since synthesis maps to P and placement and repair
  differ; the routed WNS therefore moves by about a nanosecond for 0.4 ns
  of P. P = 9.4 ns and the flow of commit ff52c62 are frozen for the tool
  runs.
- The routed runs fail signoff's antenna check, at commit 60f8bcf on 4
  nets of the baseline and 7 of the skew run, all at data SRAM inputs.
  The wire stage's electrical reroute runs the SRAM output nets long on
  Metal3 and Metal4: without antenna repair (commit 8c8280e) the check
  failed on 12 and 10 nets, and one repair round with diodes after the
  reroute took the router's count of the baseline from 5 to 4 and of the
  skew run from 2 to 3. With that count as a keep condition (commit
  ec07da8) the skew run's reroute was rolled back and its 66 capacitance
  pins would have faced the baseline's 24, so the count is logged and does
  not decide. In the skew run the deck session's reroute of two nets then
  took the router's count from 3 to 7, since a detailed route in a fresh
  session also rewires nets that it was not asked to and that session
  places no diodes. Before the wire stage the routed runs failed the check
  on five nets at SRAM inputs
  tied to constants (`A_BIST_DIN`, `A_BIST_ADDR` and `A_BM` of three data
  SRAMs, Metal3 and Metal4 ratios up to 445 against 200), the same five in
  the base runs of commits 24cf2e8 and e696818. The baseline of commit
  da84017 passed it. Read from the base run's `6_final.odb` of commit
  e696818: every one of these pins faces a channel that the halos close,
  so its tie cell, the flow's guard diode and the five to eight diodes of
  detailed routing's antenna rounds are all legalized 200 to 270 um away,
  behind the second-row SRAM. The tie cells' LEF gives their outputs no
  diffusion area, so nothing protects the pin's side of the route until a
  higher layer joins it to the far diodes, and more diodes there cannot
  help (the five rounds went 33, 11, 8, 7 and 5 nets). A diode needs a site
  beside the pin, which is the floorplan cause of the electrical misses
  below, and the floorplan stays frozen.
  The skew run of commit f61dfbd fails it on three nets, two of them at
  the same kind of tied inputs and one the stock delay net
  `delaynet_50_core_clk` at the way-0 instruction data SRAM's clock pin
  (Metal3 ratio 505), and that of commit bd959c6 on two tied inputs of
  the way-0 instruction data SRAM (Metal3 ratios 215 and 236).
- Both tool steps met 2,400 s on the full core six times, at commit
  60f8bcf (651 s and 1,085 s, 1,736 s in all, the trim step stopped for
  428 s of it), at commit 8c8280e (651 s and 799 s, 1,450 s, at a mean
  load of 8.9 and 6.2 on a replaced machine), at commit
  f61dfbd (1,338 s and 1,004 s, 2,342 s in all, at a mean load of 5.1 and
  5.2), at commit bd959c6 (1,266 s and 760 s, 2,026 s, at 3.9 and 5.3),
  at commit 33b2647 (1,012 s and 737 s, 1,749 s, at 3.6 and 5.2) and at
  commit 2f84ca1 (1,188 s and 1,094 s, 2,283 s, at 3.5 and 5.5), after
  three attempts that missed (commit 24cf2e8, 2,456 s; commit e696818,
  4,600 s at a load of 24; commit 9fc8dd4, 2,747 s). The figure moves with
  the machine's load, and at commit 2f84ca1 the trim step ran a third
  slower than the same trim stage alone an hour earlier (808 s, the same
  `trim.odb`), for a cause not found; its menu now measures 1,146
  candidates against 962. What limits it now: the trim step's ECO route (389 to
  531 s), which routes every net again in a fresh session, the menu
  (438 to 459 s over three rounds, twelve sessions hardly faster than
  nine), and the promotion's look-ahead (226 to 231 s in the runs, 110 s
  for the same input on a quieter machine), whose eleven steps each wait
  for the slowest chunk of pins. A pin that awaits promotion costs about
  6 s, almost all in re-solving certificate programs that hold one column
  for each of the graph's 79,000 terms after a hold node's ratio changes.
  A start basis handed to every chunk did not shorten the steps and was
  not kept; a restricted program with column generation was not tried.
- Signoff's electrical check fails in every run. In the runs of commit
  60f8bcf, 24 capacitance pins of the baseline and 23 of the skew run are
  SRAM `A_DOUT` pins (worst 130.1 fF against 64 fF), and 17 slew pins of
  each are SRAM inputs (worst `A_DIN[31]` of the way-0 data cache tag SRAM,
  0.966 ns against 0.595 ns in the skew run). Each SRAM output drives one repair buffer 245
  to 400 um away, across the channel that the halos close, so the wire
  stage's one free track either side leaves these nets over the limit; a
  wider rule was not tried, nor a repair margin for these nets (the flow's
  `SLEW_MARGIN` and `CAP_MARGIN`). Before the wire stage the skew runs of
  commits f61dfbd, bd959c6, 33b2647 and 2f84ca1 missed the capacitance bar
  (66 pins against 63) and the deck DRC bar (one M2.b notch that the
  router does not check), both from the flow's detailed route, and the
  null run, which routes exactly as the baseline does, gives such
  near-limit nets no band. A second trim round would cost another ECO route
  (389 to 531 s) and was not tried, so an endpoint at a node that the trim
  edited is explained by its empty menu, which is the step's one-round
  rule and not a limit of the block.
- The wire stage's reroutes take the flow's detailed route without its
  arguments (seed, end iteration, via-in-pin layers) and without antenna
  repair, and keep a result on its own count and the router's violations
  alone, with no timing check. Each reroute costs a whole detailed route
  session (about 300 s on `core_small` for a single net, 551 to 780 s on
  the full core), the deck runs on every processor of the machine, the
  nets at a marker are found by a walk that takes the layer after each via
  to be its top layer (every via of the routed `core_small` goes upward),
  and clock nets over a limit are counted but not rerouted. The stage's
  test (`tests/flow/wire_repair.sh`) passed 20 of 21 cases at commit
  8c8280e's stage; the case of a deck that writes no report over an earlier
  report failed, since the stage read the stale report, and commit ec07da8
  deletes it first. Against the stage of commit 60f8bcf, with its log
  patterns taken to the stage's new reroute line, it passed 21 of 21 in
  1,285 s on three cores.
- The solve that explains a kept trim keeps every option within
  ±`trim_max_shift` as well as within what the node's pins have left of
  it, so a node that the trim moved up by 0.12 ns is offered shifts down to
  −0.15 ns, not to the −0.27 ns that would bring it back to the bound. The
  package test checks the offered range against the realized shifts of
  `arrivals.csv`, which lists scheduled nodes and the registers split out
  of `R` but not the registers behind a moved gate, so their nodes go
  unchecked. The test matches the explaining solve's nodes to the trim's
  edited nodes by clock pin, and an edited group whose pins land in no
  node of that solve is counted, not failed (once on the full core).
- CI misses its twenty-minute aim: a clean clone of commit 14647f0 passed in 1,417 s on an otherwise idle machine, 217 s over (core_small skew run 1,310 s, package tests 375 s beside it), one of commit f18393d in 1,498 s on an otherwise idle machine, 298 s over (core_small skew run 1,374 s, of it detailed route 730 s and wire stage 305 s, against 486 s and 358 s at commit d73afe6 before the RTL repairs changed core_small's netlist; package tests 434 s beside it), a clean clone of commit 281e8ad passed in 1,937 s beside the dropped core's four full-size runs (load 13 to 28 on 15 processors; core_small skew run 1,777 s, package tests 771 s), a clean clone of commit 6e9b970 (the dropped core's new period) passed in 1,647 s beside the dropped core's rerun, null and skew runs (load 9 to 48; core_small skew run 1,489 s, package tests 827 s), and one of commit 9874b24, beside both full-size releases at a load of about 40, failed only on the engine test `threads_large_311-312`, which timed out at 180 s and passed alone in 32 s at a load of about 15. A clean clone of commit d73afe6 had passed in 1,247 s on an idle machine, 47 s over. Its longest lane is the core_small flow (tree 103 s, then the skew run 1,111 s: detailed route 486 s, wire stage 358 s, post-CTS 115 s), and nothing was cut from it. It ran within the aim at commit 960187e (1,144 s) and past it in other runs (1,595 s at commit e613a6b, 1,236 s at commit 2c8de2d, 1,419 s at commit 3ae2b01 and 1,245 s at commit f8d6c1a, each beside full-size runs of the L2 slice or the dropped core, 1,289 s at commit fd0a162, 1,572 s at commit da0d008, 1,337 s
  at commit a790e6b, 1,624 s at commit 46a15ea), against 650 s at commit
  ce87ae4. The core_small flow
  lane and the package tests (six trims with ECO routes in the trim test,
  and timing sessions in the slew margin, far-driver and shares tests) run
  side by side, and neither was cut.
  The wire stage adds its two sessions to the core_small flow lane. A CI
  run of commit 0fc6104, made while four full-size wire stages loaded the
  machine, failed on the engine test `threads_large_311-312`, which timed
  out; the same test passed in 38 s in the run of commit fd0a162, for which
  the full-size runs were stopped during its first seven minutes.
- The keep rule compares the total slack of the fixable hold failures
  against the setup's `tolerance` (5 ps) when their count ties. On
  `skew_small`, whose trim sees 400 fixable hold failures, the route
  without edits moved the total of the failing fast-corner hold slacks by
  0.052 ns in each mode, ten times that tolerance, so route noise alone can
  decide the rule there before the setup band does. On the core the trim
  sees at most two such failures. A band for the hold total, measured like
  the setup band, was not built.
- The deck DRC check found one Metal2 spacing violation (rule M2.b,
  0.21 um corner to corner at 1031.04, 441.59) in the skew runs of commits
  f61dfbd, bd959c6, 33b2647 and 2f84ca1, where the router's own check
  reported none. It is a same-net jog of 5 nm on data net `_09005_` at the
  output pin of the `sg13g2_nand2_1` instance `_32613_` (corners 0.2099 um
  apart). The five nets with Metal2 wires there are the same in the
  database before the trim step and in the final one, so the flow's
  detailed route of this placement made it; the base, rerun, null and
  earlier skew runs pass the check. It was not repaired.
- The far-driver refusal, which since commit 859326a checks every load of
  the net that an edit changes, refused 62 to 63 candidates in each menu
  of the skew run of commit f61dfbd (55 to 59 at commit 9fc8dd4), among
  them removals of stock delay chains and resizes whose net also drives a
  second SRAM clock pin 250 to 330 um away. Round 1 then left out the
  edits at three SRAM nodes and predicted TNS −341.8 ns instead of
  −235.6 ns, and the routed TNS was −17.97 ns against −7.09 ns at commit
  9fc8dd4 and −1.66 ns at commit 19564c3. No SRAM clock pin slewed past
  150 ps at the typical corner in that run. A rule that bounds such edits
  by a measured slew margin instead of refusing them was not tried.
- signoff's electrical check fails on every run at SRAM pins (63 to 66
  capacitance pins, `A_DOUT` driving up to 217 fF against 64 fF, and
  `A_BM` and `A_DIN` inputs slewing up to 1.15 ns against 0.595 ns). The
  floorplan puts the outer SRAMs of each edge row behind the second row
  across a channel the halos close, so the repair's buffers are legalized
  up to 220 um from the pins. A second repair pass on legal places was
  tried on the baseline's global routes: slew pins 142 to 125, capacitance
  pins 41 to 33, TNS −141.9 to −158.2 ns, so it was not adopted. The
  floorplan stays frozen, and the misses are listed.
- With both corners in one session the timer gives a divided clock the
  slow corner's latency up to its definition on late paths and the fast
  one on early paths (`tests/cases/two_corner`: 0.362 against 0.758 ns at
  one bus register), so the flow, the package, the judge and the confirm
  script time one corner a session. The case runs in CI as a listed miss.
- The routed baseline lost setup against commit da84017 (WNS −1.279 to
  −1.436 ns, TNS −118.0 to −144.8 ns) once hold was repaired after global
  route, but not at global route itself: the stage judge read −1.100 and
  −79.5 ns there before and −1.095 and −79.4 ns after, and in the base run
  of commit e696818 the slow hold session left the flow's WNS at −1.350 ns
  before and after its repair (2 hold cells, `5_1_hold_slow.log`). The loss
  therefore arises in detailed routing and its antenna rounds, which were
  not compared net by net.
- The engine rounds greedily, node by node with single and pair moves, not
  to an exact discrete optimum; the null run withholds 16 endpoints that a
  single option would fix.
- The engine's thread tests show that the schedule does not depend on the
  thread count; they do not show the absence of races, and an engine that
  ignored `--threads` would pass them. A ThreadSanitizer build ran the
  threads label once outside CI with no report, with LEMON and GLPK not
  instrumented. Each worker thread leaves its GLPK environment (a few
  kilobytes) unfreed until the engine exits.
- The L2 slice's checks that need its internal signals (no SRAM read and
  written in one cycle, the response buffer's hold, the idle-cycle rule
  and the ordering covers) run only in the bench top `l2_inside_tb`,
  which CI runs, not in the top that signoff runs. The reduced depths and
  two directed tests that need an inside cover run only there too. Test
  mode checks clocks, resets and the clock gates' test enables, and the
  refill gate's at the ports. Two mutants survive signoff's draw (an extra
  data SRAM read on writes, and a write flag without reset whose only
  effect is a write to an invalidated line): neither changes a port, and
  the inside top's checks catch both (`tb/l2/faults.sh`, which CI runs).
  signoff's gate-level simulation passed on the baseline's netlist (22 of
  22 items, `runs/l2/README.md`), with the port-level bench only.
- The L2 slice synthesizes to 19,462 cells, against the specification's
  estimate (about 12,600 synthesized, 21,800 placed), and routes to 28,513
  standard cells on its second floorplan (28,717 on the first), against
  the requirement's figure of about 22,000; it was neither padded nor cut.
  Its second floorplan fills about 65% of its rows with the first
  floorplan's routed area. On it the baseline passes signoff's antenna
  check and fails its electrical check on one pin in every run (a data
  SRAM's `A_DOUT`, 64.3 fF in the baseline and 64.9 fF in the skew run,
  against 64 fF), which the wire stage's own extraction put under the
  limit, and its slack check by design. No testbench connects a core to
  it.
- The tool's first run on the L2 slice (`runs/l2`, commit 83b57ea)
  missed the run-time bar: both steps took 3,088 s against 2,400 s, and
  the null run's 2,422 s, at a mean load of about 15 on 15 processors.
  The engine took 1,903 s of the schedule step, 1,597 s of it explaining
  the 3,730 endpoints still failing after each round, most of them hold
  failures that the stock repair fixes afterwards. The engine's rounding
  and reasons were made faster (commit 4b6728a), with identical schedules
  on the slice's first graph (194 s to 58 s on three threads) and on the
  core's three recorded graphs (166, 18 and 23 s in the first release's
  run against 138, 8 and 8 s on six threads at a load of about 10). With
  that engine the slice's schedule step, run again alone on the same tree
  database (commit e8a5946 with the recorded placement script), wrote the
  same change list in 1,832 s at a mean load of 9.3, 1,080 s of it in
  reasons, nearly all on the first graph, whose waiting pins for promotion
  the faster reasons do not reach. With the recorded trim step's 323 s that
  is about 2,155 s, under the bar, but no whole tool run was made with it.
  The schedule step still explains every failing endpoint after each
  round, hold failures included. The time of the first graph was traced to
  GLPK's ratio searches of the strict certificate system in four chunks;
  the engine now probes each chunk's first programs and searches in full
  only where a proof can stand, and ends a solve that a promotion repeats
  at its proofs (1,420 s to 42 s on the rebuilt first graph, identical
  outputs). The probe rests on an LP optimum that does not depend on the
  starting basis to within 1e-7, and a GLPK failure inside a search that is
  now skipped no longer stops the engine. The second attempt at the bar,
  a whole skew and null run on the slice's recorded tree with this engine
  and the bound on the mean arrival (commit 289aac4 in a clone with the
  recorded placement script), gave the null run's steps in 350 s and 250 s
  (600 s against 2,422 s) at a load of about 5 to 8. Its skew run stopped
  in round 3 of the schedule step: undoing a clone at node K277 met a net
  that a later move at G15 in the same round had deleted (`undoing O3475 at
  K277 failed: ODB-0440`), because the clone's snapshot recorded every pin
  on the gate's `test_mode` net and the undo order compared listed nets
  only. Snapshots now record only the pins on their nets, and the order
  follows chains through recorded pins (package test `undo`, which fails on
  the old code). Started again with the fix at commit d73afe6, the skew
  run's schedule step finished all three rounds in 1,261 s at a load of
  about 3 (`runs/l2/runtime_2/README.md`), but the run had not reached
  its trim step when this was written, so the bar stays unmet on the
  slice until a skew run completes. Neither change has yet been run
  again on the dropped core, whose records predate them.
- In the L2 slice's skew run signoff's clock check fails, and it passes in
  the baseline: 96 of the 105 registers on the memory port's paths lie
  more than 0.5 ns from their clock's mean (0.666 ns at
  `u_memory.request_address[30]`). The cause is the mean, not the
  registers: the tool moved 2,005 of the clock's 3,574 registers more than
  0.1 ns later and none earlier (the miss queue's gates by 1.02 ns), so the
  mean rose by 0.454 ns while the port registers stayed, and the tool's
  per-node bound held the port nodes against a fixed mean. The schedule
  step now bounds every node so that each clock's mean moves at most half
  the room of its earliest and latest port registers, and gives the port
  nodes the rest. The bound is a box, so it is conservative: on
  `core_small` it cost 0.55 ns of the 4.9 ns setup TNS gain (final TNS
  −2.278 to −2.833 ns from −7.19 ns). The exact form is a linear row per
  mode, corner and clock in the engine, not built. The placement estimate
  puts the worst port register 0.06 ns nearer the mean than the routed
  block, more than the 24 ps margin that the late derate leaves. With the
  bound the package test `slew_margin` fails two checks, because the
  stand-in engine then crowds another leaf net (listed in
  `tests/known_misses.tsv`). The check is not a row of `compare.md`.
- The caps check of each round allows 0.1 ps past a cap, and the engine
  plans up to the guarded cap, so edits that land a few ps over it are
  undone at the schedule step, and at the trim step a cap break rolls the
  whole trim back. The cap guard band (0.14 ns) rests on one run of one
  block and does not cover the latest node rising while the earliest falls
  (0.131 + 0.153 ns on the first release's core). After a round, node
  latencies take the first mode's measured change, a break that no edit
  caused is only logged, and the trim's menu offers no undo of schedule
  edits at a node that breaks a cap. The caps come from the schedule
  step's log where the setup file sets none, so the judge's measurement is
  independent but the limit is the tool's own, and the latency row judges
  the SRAM and gate nodes, not every sink.
- The menu's guard against moves that empty another move's target drops
  options after the node bounds are computed, so a bound can rest on a
  dropped option. A move onto a net that a chosen removal merges away is
  still lost (left out before it runs, as a shortfall), and the trim step
  builds its edit texts from the unedited block, so two trim moves that
  only together empty a net would leave a buffer driving nothing.
- The trim route runs pin access over the whole block every time (140 s
  of 351 s on the core's skew edits), reroutes a net ripped up beside a
  changed one without its non-default rule (none on the core), compares
  wire shapes by layer and position only, and sets other nets' route
  guides aside while it repairs antennas, because the global router
  crashes on a special net with guides in this OpenROAD. The second solve
  after a kept trim works on the session without the trim's diodes. The
  wire stage's reroutes keep the old route: on core_small one rerouted net
  changed the shapes of 186 nets in 380 s. The core's setup keeps its
  `trim_band` from the first release's full route, which is now
  conservative.
- The netlist drop's RTL (`rtl/core_drop.sv`, `rtl/core_prefetch.sv`)
  keeps `core` and `core_small` unchanged by a structural match of their
  netlists (every instance by name, cell and connections); a SAT proof of
  the core gave no answer in 13 minutes. With `STORE_BUFFER_DEPTH` 8 and no
  prefetch the netlist changes although the cells before ABC are the same,
  so the unchanged netlists could break on a later edit. The prefetch
  buffer samples the asynchronous bus reset flag without a synchronizer.
  `line_pending` in the prefetch buffer's miss hold changes nothing,
  because the bus arbiter's refill lock already holds the miss, so its
  planted fault is equivalent and was replaced.
- The dropped core's testbench: the inside top's sweeps use delays measured
  on the current RTL and fail with "sweep did not reach" after a timing
  change, while the port-only top would lose that coverage silently. The
  shared bench's count of bus edges after a reset does not restart on a
  core reset in mid-run (the bus clock stops during it), so a separate
  check holds `bus_req_valid` at 0 for three bus edges after either reset.
  The test mode makes only about five requests, so its reset tests hold
  the bus to keep a request in flight. `drop_core_reset_clears_buffer`
  uses a memory that is ready half the time, where the test table's
  default answers at once.
- The tool's first run on the dropped core (`runs/core_drop/records_57d431d/compare.md`,
  commit 57d431d, before the RTL repairs) misses two bars; neither miss
  recurred in the run of the repaired RTL. Slew: 182 pins over the limit against
  1 in the baseline, all on `test_mode`, which its port drives unbuffered
  through 50 clock-gate test enables and 168 antenna diodes (104 in the
  baseline); the stock antenna repair placed the extra diodes after a
  cloned gate's test enable joined the net, and the tool checks no limit
  on the enable and test nets that a clone joins. The wire stage spent
  7,358 s rerouting the 14 nets over a limit with no gain, since its
  reroute is unbounded and spacing does not help a driver-limited net.
  Reasons: at `u_core.u_pipeline.u_gate_fetch/GATE` (−0.0095 ns) the
  confirm script found an option (O683 at K7) that the trim step did not
  apply, so the shortfall reason is withheld. The schedule step's round 2
  also left the estimated TNS worse than it found it (−8.80 to −13.91 ns),
  and no round-level rule undoes such a round.
- The dropped core's baseline before the RTL repairs
  (`runs/core_drop/records_57d431d`) fails signoff's clocks check (three clock
  pins of the instruction cache at 155.31 ps of slew at the typical corner
  against 150 ps) and its electrical check on two SRAM pins, in base, rerun
  and null alike (`runs/core_drop/README.md`); none is at a pin edge
  without rows. The clocks check passes on the repaired RTL's layout. Five fast-corner hold endpoints fail in the baseline by
  0.044 ns in all at the judge's 5% derate.
- core_small synthesizes to 8,338 cells. The figure of under 5,000 was an
  estimate; its flow runs in CI in 550 s of the 650 s total.
- The fast-corner hold session leaves nets below 0.8 ns of slow-corner
  setup slack untouched (one hold cell's slow delay and the clock
  uncertainty). A net with more slack than that can still take a chain of
  hold cells longer than its slack; the guard was not measured against
  such chains.
- The full core has 29,213 placed cells in the rebuilt baseline, against the
  plan's estimate of about 30,000; it was neither padded nor cut.
- The testbench does not model the instruction cache exactly, because fetch
  is speculative, and in test mode the core runs no program (as specified).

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

## Building and testing

The test command is `.ci/run`. It installs the packages it needs, lints the
RTL and builds the engine, and then runs four lanes side by side, each line
marked with its lane:

| Lane | Steps |
|---|---|
| flow | `make tree` and `make flow BLOCK=core_small RUN=skew` (schedule step, post-CTS repair, global and detailed routing, trim step, final stage), `signoff run signoff/core_small.toml -D run=skew --only parasitics`, then the judge (`judge/judge.sh core_small skew`) and the confirm script (`confirm/flow.sh core_small skew`) on signoff's netlist and parasitics |
| unit | engine unit tests, smoke testbench on `core_small`, judge and confirm self-tests, realization tests |
| package | package tests |
| faults | planted-fault table, once the tree is built |

The flow lane gets every core, and the other lanes run at a lower priority.
A failing or missing step in any lane fails CI, and the run ends with the
start, length and status of every step (`build/ci/steps.tsv`).
In a clean clone of commit 13ce03c on eleven cores CI passed in 2,200 s
(3,332 s on seven cores shared with full-size runs at a8dca9f), set by the
flow lane: the core_small skew run took 1,960 s, most of it in detailed
routing and in the trim step's ECO route, which routes the whole block
again. It misses the twenty-minute aim (see doc/runs.rst, Continuous
integration).

## Status

The figures below name the commit and run that made them. Full-size runs are
make targets outside CI (`make core-base`, `core-rerun`, `core-skew`,
`core-null`); each rebuilds its run from committed files and records it
under `runs/`.

| Part | State |
|---|---|
| specification, exchange formats, review table | landed |
| core and core_small RTL, smoke testbench with ISA model | landed; 22 of 22 bench runs pass |
| engine and its unit tests | landed; 85 of 85 ctest cases pass |
| OpenROAD package, package tests, realization tests | landed; package 97 of 97, realization 95 of 95 |
| confirm script, judge, planted-fault table | landed; confirm 38 of 38, judge 4 of 4, faults 4 of 4 caught |
| core_small flow in CI | through the schedule step, routing, the trim step, the judge and the confirm script; passed in 2,200 s on eleven cores (commit 13ce03c), so the twenty-minute aim is missed |
| full-size baseline | routed, extracted and judged (base run); setup WNS −4.973 ns at the slow corner, 49.7% of P, so the WNS condition (5% to 10% of P) is unmet; not frozen |
| full-size tool run | schedule step, routing, trim step, final stage, signoff and judge run (skew); the routed block has 56 open nets from a flow fault and the trim step stopped, so no bar is judged |
| full-size rerun | routed and recorded (commit a8dca9f): every judged figure equals the baseline's, so the flow adds no noise between runs |
| full-size null run | routed, trimmed without edits (ECO route kept, 1,612 s) and recorded (commit 50631ae): setup WNS −4.972 ns, TNS −411.5 ns, within 1.3 ps and 0.28 ns of the baseline; the confirm script rejects 100 of its trim reasons |
| bars of the tool | `runs/core/compare.md`: 5 met (DRC, fanout, area, equivalence), 11 unmet, 2 unchecked, on a skew block that is no measure of the tool (open nets, trim stopped) |

The full core's runs share one CTS database at P = 10.0 ns, whose stage
hashes match the committed sources and settings. Their stages from global
route were made with the flow of commit 8a2f374 (the trim stages with that
of 85279fb), before the antenna fallback was fixed, and each record under
`runs/core/` names the commit that recorded it. The judge timed signoff's netlist and parasitics
one mode and corner a session (`runs/core/README.md`):

| Run | Mode | Setup WNS, slow (ns) | Setup TNS, slow (ns) | Failing setup | Hold WNS, fast (ns) |
|---|---|---|---|---|---|
| base, routed | func | −4.973 | −411.7 | 244 | +0.065 |
| base, routed | test | −4.973 | −411.7 | 244 | +0.065 |
| skew, routed, open nets | func | −8.071 | −533.9 | 274 | −0.029 |
| skew, routed, open nets | test | −8.071 | −533.9 | 274 | −0.029 |

Of the 244 failing endpoints, 198 are SRAM reads. The routed block is
about 3 ns worse than the flow read it before routing: the hold buffers
that the flow's two-corner session adds on core-to-bus paths crowd the bus
port logic, detailed placement stretches the nets around them, detailed
routing detours through the overflow, and slews of up to 6.1 ns stand in
the final block with no repair after routing. The period was left at
10.0 ns, since it would only absorb that fault. The skew run's record
(commit 85279fb) is no measure of the tool: a fallback of the flow's
antenna repair left 56 nets open in its routed block, and its trim step
stopped when two new clock buffers found no site. No bar of the tool is
judged.

Stage figures before routing, from `judge/stage.sh` with placement-estimated
parasitics, one mode and corner a session:

| Run, after the post-CTS repair | Setup WNS (ns) | Setup TNS (ns) | Hold WNS, fast (ns) |
|---|---|---|---|
| base | −1.933 | −221.0 | +0.094 |
| null (tool flow, no edits) | −1.933 | −221.0 | +0.094 |
| skew (tool flow) | −1.484 | −102.1 | +0.099 |

The schedule step took 1,428 s on the full core in its first run and
1,759 s in the recorded one and, in its own sessions before the stock
repair, took TNS over both modes from −336.3 to −20.3 ns
with 91 edits in three rounds. After the global-route repair the flow's
session read the skew run at WNS −0.009 ns against the base's −1.174 ns,
but the trim step's first timing of the routed skew block read
WNS −8.071 ns and TNS −1,067.9 ns, on the same core-to-bus and SRAM read
paths that fail in the routed baseline.

## Known issues

Each entry is a missed target, a failing test or a part not yet built.

- The full-size baseline misses the WNS condition: routed and extracted,
  its slow-corner setup WNS is −4.973 ns (49.7% of P = 10.0 ns), against
  5% to 10%, so it is not frozen. The cause is in the flow (the hold
  padding of core-to-bus paths described below, the crowding and detours
  it brings, and no repair after detailed routing). signoff's electrical
  check fails with slews up to 6.1 ns, and nine antenna violations remain
  after five antenna rounds of detailed routing. The next step is a hold
  repair that reads one corner at a time, then every run again from the
  post-CTS stage.
- No bar of the tool is judged. The skew run went through every stage,
  signoff and the judge, but its routed block has 56 open nets: when the
  antenna repair of detailed routing stopped with DPL-0036, the fallback
  in `flow/common/route_repair.tcl` legalized the stranded diode and
  rerouted its net only, not the nets of the round's other diodes, and it
  left the cells that the repair had locked FIRM. The fix (reroute every
  net that the stopped round gave a diode, and restore the placement
  status) is committed and was checked on the skew run's routed block, not
  in a run: the recorded full-size runs were made before it, so their
  stages from global route no longer match the committed flow, and
  `make core-base` and the others route again.
- The trim step stops at full size: its ECO session could not legalize two
  of its 71 new clock buffers beside the crowded bus port logic
  (DPL-0036), and the package treats a failed ECO session as an error
  instead of rolling the trim back. The trim hook catches the stop and
  lets the routed block go on unchanged; the record then reports it and
  runs no confirm script.
- The trim step's ECO session routes the whole block again, so the null
  run's trim step took 1,602 s, and with the skew run's schedule step
  (1,759 s) both steps would miss the run-time limit of 2,400 s.
- With `-no_edits` the trim step writes the reasons of the schedule it
  chose and did not apply, so its reason report does not describe the block
  it leaves: on the null run the confirm script rejected 100 of them,
  upheld 2, could not check 352, and found 346 failing endpoints without a
  reason.
- Global routing of the full core needed three changes: one antenna round
  at global route, `-allow_congestion` on every incremental route and on
  the antenna repair (ORFS passes it to the first route only), and a
  fallback in `flow/common/route_repair.tcl` for a repair diode put at an
  SRAM pin inside the macro's halo (DPL-0036), which moves it out beside
  the pin and legalizes it with a wider reach. The skew run took that
  fallback at global route and in detailed routing. In detailed routing the
  stopped repair left every cell it had locked FIRM (29,586 in the skew
  run's routed block), which the recorded run's fallback did not undo; the
  trim hook sets them PLACED again. The moved diode can end up 520 um from
  its pin.
  After that fallback the skew run's next pin access took about 30
  minutes, against 3 to 4 in the other rounds, for reasons not found.
- CI misses its twenty-minute aim. It passed in 2,200 s on eleven cores
  (commit 13ce03c; the core_small skew run 1,960 s, most of it in detailed
  routing and the trim step). The trim step's ECO session routes the whole block
  again, even without edits, because the package keeps the same routing
  noise in both tool runs; routing only the touched nets would save most of
  that step. core_small meets timing after routing, so in CI the trim step
  chooses no edit and the confirm script has no reason to check.
- core_small synthesizes to 8,338 cells in the flow (5,834 with Yosys's
  default ABC script), against the specification's limit of under 5,000.
  The register file and the five-stage pipeline alone are about 4,700 cells
  with the default script.
- The full core synthesizes to about 20,000 cells, against the plan's
  estimate of about 30,000. It was neither padded nor cut.
- An edit that would exceed the fanout limit after the earlier edits of its
  round is skipped as a realization shortfall, first come, first applied; the
  engine is not told the net's capacity. The trim step writes its edits
  without that round-wide count. The menu still offers moves onto nets that
  are not leaves.
- Paths from the core domain into the bus domain miss hold by up to
  1.73 ns on the CTS database (one corner a session), because the bus clock
  reaches the bus registers about 1.7 ns after the core clock. The
  baseline's post-CTS repair padded them with 1,941 hold buffers. In the
  tool run the same repair ended with RSZ-0064, reading −0.953 ns in the
  flow's two-corner session, while one-corner sessions read hold met
  (+0.099 ns at the fast corner). Its message reports 8 hold buffers, but
  the database holds 1,737 new `hold*` cells, so the repair's count covers
  its last pass only. A two-corner session gives the divided clock the slow
  latency at the fast corner, so the flow's hold figures on these paths are
  not to be trusted, and most of those buffers crowd the bus port logic on
  the left edge, where the skew run's incremental global route overflowed.
- The engine rounds greedily, node by node with single and pair moves, not
  to an exact discrete optimum. The hold room that the stock repair pads at
  the schedule step is not charged as area.
- The confirm script checks certificates at their printed ratios only, and
  cannot re-time folded terms.
- The testbench does not model the instruction cache exactly, because fetch
  is speculative, and in test mode the core runs no program (as specified).

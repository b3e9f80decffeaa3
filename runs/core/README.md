# Core runs

All four runs of the full core (`base`, `rerun`, `skew`, `null`) start from
one CTS database, built by the `tree` run with the core clock period
P = 10.0 ns. Its stage hashes match the committed sources and settings (the
tree stages report "up to date"), and its RTL is that of commit 3606346.
The base run is routed, extracted by signoff and judged. It misses the
period condition by far: its slow-corner setup WNS is −4.973 ns, 49.7% of P,
against the 5% to 10% that the baseline must show. Every figure below names
the run and stage that gave it.

![Placement of the routed base run (6_final.odb), fill cells hidden](placement_base_final.png)

## Routed baseline

The base run's stages ran at commit 8a2f374 (global route, 1,420 s), then
detailed routing (8,720 s on five cores, first route 4,066 s and five
antenna rounds) and the final stage (75 s). signoff (`--only timing`, with
placement, routing, antenna, grid, equivalence and DRC) wrote the netlist and
the parasitics at its slow and fast RC corners, and the judge timed them one
mode and corner a session (`runs/core/base/figures.tsv` and `report.txt`,
written by `make record BLOCK=core RUN=base`):

| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold WNS (ns) | Failing hold |
|---|---|---|---|---|---|---|
| func | slow | −4.973 | −411.7 | 244 | +0.192 | 0 |
| func | fast | +4.680 | 0 | 0 | +0.065 | 0 |
| test | slow | −4.973 | −411.7 | 244 | +0.192 | 0 |
| test | fast | +4.680 | 0 | 0 | +0.065 | 0 |

signoff's other checks on the base block, from the same record (commit
1f8f602): DRC, routing, placement, grid and logic equivalence pass; nine
nets still break the antenna rule after five antenna rounds, worst
`bus_rsp_rdata[13]` on Metal2 at a hold buffer (ratio 376 against 200);
electrical fails with 71 slew and 92 capacitance pins over at the slow
corner. The block holds 29,218 placed cells with 384,673 um2 of cell area,
63.3% of the core, and 2,076 mm of wire; clock slew is at most 130 ps.
signoff took 1,203 s.

Of the 244 failing setup endpoints at the slow corner, 198 are SRAM read
paths (TNS −382.7 ns), 5 SRAM inputs, 1 a gate enable and 40 registers, so
the failing endpoints are mostly SRAM endpoints, which the tool can reach.

The routed block is far worse than the flow's own figures before routing
(−1.933 ns after the post-CTS repair, −1.2 ns after the global-route repair
in the flow's two-corner session). signoff's electrical check fails with
slews of up to 6.1 ns against the limit of 2.5 ns, on weak cells that drive
long nets: in the worst path (`u_dcache.count[1]` to
`u_bus.command_data[18]`, −4.973 ns) an `sg13g2_o21ai_1` drives 260 fF with a
3.94 ns slew and takes 4.24 ns, and four `sg13g2_buf_1` placement buffers
drive up to 374 fF. The SRAM read paths start 5.5 ns after the SRAM's clock
(its slow-corner access time) and lose another 1 to 1.3 ns on `sg13g2_nand2_1`
and `nand3_1` cells that drive 60 to 175 fF. The cause lies in the flow, not
in the period:

1. The flow's two-corner session reads hold misses on core-to-bus paths that
   one-corner sessions do not see, and the post-CTS repair pads them with
   1,941 hold buffers (1,737 in the skew run).
2. Most of them crowd the bus port logic on the left edge, which the
   picture shows packed from the core's edge to x = 200 um, and detailed
   placement moves cells up to 540 um to make room, stretching nets.
3. Global routing overflows there, and the incremental routes now pass
   their overflow to detailed routing, which detours.
4. No repair runs after detailed routing, so the slews that the longer nets
   bring stand in the final block.

The period is therefore not changed: a P chosen from this block would only
absorb the flow's fault. The fix is to repair hold one corner at a time, so
that only the real core-to-bus misses (up to 0.79 ns at the fast corner)
are padded, and to rebuild every run from the post-CTS stage.

## Rerun

The rerun repeated the base run from the same CTS database on a different
number of cores (post-CTS 73 s, global route 1,926 s, detailed routing and
final stage). Its record (`runs/core/rerun/`, commit a8dca9f) equals the
baseline's in every judged figure (setup WNS −4.973410 ns, TNS −411.745 ns,
the same 244 endpoints, hold +0.065 ns) and in signoff's counts, so the flow
is repeatable and its noise band between runs is zero.

## Null run

The null run calls both tool steps without edits. Its schedule step took
733 s, and its trim step (1,602 s) chose 93 edits, applied none, routed the
whole block again in its ECO session and kept it (0 router violations,
setup WNS −4.9734 to −4.9721 ns in its own session). Its record
(`runs/core/null/`, commit 50631ae) lies within 1.3 ps of the baseline's
setup WNS and 0.28 ns of its TNS, with two more slew pins (73), which is
the noise band of the tool flow against the baseline.

The confirm script, run on the null trim step's graph, schedule and menu
against the final block, upheld 2 reasons, rejected 100 and could not
check 352, and 346 failing endpoints had no reason. With `-no_edits` the
trim step still writes the reasons of the schedule that it chose but did
not apply (for example the report gives `G1` a shift of 0.1073 ns where
the block realizes 0.1264 ns), so its reason report does not describe the
block it leaves.

The comparison against the bars (`runs/core/compare.md`, written by
`make compare BLOCK=core`) meets 5 of them and misses 11, but the skew block
it judges has open nets and no trim, so it is no measure of the tool.

## Tool run (skew)

The skew run's stages ran from the same CTS database: the schedule step and
the post-CTS repair (1,832 s), global route (856 s), detailed routing
(9,125 s), the trim stage (439 s) and the final stage (105 s). Its record
(`runs/core/skew/`, commit 85279fb) is not a valid measure of the tool,
because the routed block is broken:

- The antenna repair of detailed routing stopped with DPL-0036 on a diode at
  an SRAM pin, and the fallback in `flow/common/route_repair.tcl` legalized
  that diode but left the nets of the round's other 84 diodes unrouted to
  them. signoff's routing check finds 56 open nets (`bus_rsp_rdata[20]`:
  `ANTENNA_134/A` does not reach the port), and their parasitics are
  partial. The stopped repair also left 29,586 cells FIRM.
- The trim step measured the routed block at WNS −8.071 ns and TNS
  −1,067.9 ns over both modes, chose 71 edits (clock buffers ahead of gates
  and register groups) and stopped when its ECO session could not legalize
  two of them (`nss_t_K4_1`, `nss_t_K5_1`, DPL-0036). The trim hook let the
  routed block go on unchanged, so the confirm script had no trim schedule
  to check and was not run.

| Figure, func at the slow corner | base | skew |
|---|---|---|
| setup WNS (ns) | −4.973 | −8.071 |
| setup TNS (ns) | −411.7 | −533.9 |
| failing setup endpoints (SRAM read) | 244 (198) | 274 (202) |
| hold violations, slow / fast corner | 0 / 0 | 9 / 3 |
| slew / capacitance pins over | 71 / 92 | 224 / 139 |
| antenna nets | 9 | 58 |
| open nets | 0 | 56 |
| cell area (um2) | 384,673 | 388,550 |

The schedule step took 1,759 s (export 646 s, engine 526 s, menu 335 s)
and applied 91 edits in three rounds, the same edits as its earlier run.
Before routing the tool run led the baseline (stage judge TNS −102.1 ns
against −221.0 ns; the global-route repair read −0.009 ns against
−1.174 ns), but both blocks lost 3 to 6 ns in routing, and the skew block
lost more on the core-to-bus and SRAM read paths that cross the crowded
bus port logic.

## Stage figures

`judge/stage.sh` timed each stage database in one `sta` session per mode and
corner, with placement-estimated parasitics from the platform's layer RC and
the 5% derates. These are not sign-off figures: signoff's RC corners and
extracted wires come only after routing. Both modes give the same figures at
these stages, because every failing path lies inside the core clock domain.

| Run and stage | Setup WNS (ns) | Setup TNS (ns) | Failing setup endpoints | Hold WNS, fast (ns) |
|---|---|---|---|---|
| tree, CTS database before repair (`tree/cts_judge.tsv`) | −2.111 | −168.2 | 189 | −0.788 |
| base, after the post-CTS repair (`base/post_cts_judge.tsv`) | −1.933 | −221.0 | 193 | +0.094 |
| null, after the post-CTS repair (`null/post_cts_judge.tsv`) | −1.933 | −221.0 | 193 | +0.094 |
| skew, after the post-CTS repair (`skew/post_cts_judge.tsv`) | −1.484 | −102.1 | 191 | +0.099 |

The null run equals the baseline to the picosecond at this stage, so the
schedule step with `-no_edits` leaves the design untouched and the flows
match. After the stock repair the tool run's TNS is 54% below the
baseline's, at this stage and with estimated parasitics.

Every failing setup endpoint of every run starts at an SRAM. The worst paths
run from the data cache's tag array through the hit logic to clock gate
enables (`u_pipeline.u_multiplier.u_gate_product/GATE` at −1.933 ns in the
baseline) and to the branch target buffer's address pins. The failing
endpoints are therefore SRAM read and gate enable paths, which the tool can
reach.

The baseline's post-CTS TNS is worse than the CTS database's because the
stock repair's 1,941 hold buffers and their legalization lengthened the SRAM
read paths. Many of those buffers sit on core-to-bus paths, where
the bus clock arrives about 1.7 ns after the core clock at the bus registers
(`u_bus.bus_req_addr[8]` hold −1.726 ns at the slow corner before repair).

## Schedule step

From the skew run's post-CTS log (`4_2_post_cts.log`), with the tool's own
one-corner sessions, placement-estimated parasitics, both modes counted, and
before the stock repair:

```
r1: WNS -2.1114 ns, TNS -336.3385 ns, 378 failing setup endpoints, 342 failing hold endpoints, 83854 terms
r1: 42 edits applied, 2 left out
r2: WNS -1.4796 ns, TNS -191.2158 ns, 340 failing setup endpoints, 302 failing hold endpoints, 85182 terms
r2: 31 edits applied, 0 left out
r3: WNS -0.6630 ns, TNS -20.6251 ns, 74 failing setup endpoints, 326 failing hold endpoints, 85730 terms
r3: 18 edits applied, 4 left out
final: WNS -0.6630 ns, TNS -20.2854 ns, 74 failing setup endpoints, 326 failing hold endpoints
run time total        1428.5 s
```

The nodes were 10 SRAMs, 47 to 52 gates and 65 to 78 register groups. The
step took 1,428 s: export 545 s, engine 404 s, menu 263 s, edits 113 s. Six
edits were left out as realization shortfalls, because an earlier edit of
their round had filled the leaf (`clknet_1_0_0_u_pipeline.writeback_clock`).
The stock repair in the flow's two-corner session then stopped on hold
(RSZ-0064) after 8 buffers, where the baseline had added 1,941; the
global-route repair of the skew run closed hold at +0.100 ns in that session.

## How the period was chosen

P was chosen from the reports, not by sweeping. At P = 9.0 ns the placed
block missed by 1.22 ns with ideal clocks and by 2.08 ns after the tree, on
SRAM read paths to clock gate enables, with each gate clocked about 1.1 ns
ahead of the SRAMs. A run at P = 9.6 ns read −1.79 ns at the slow corner alone
after the post-CTS repair and the removal of its chained repair buffers, so
the routed critical delay was expected near 10.85 ns, and P = 10.0 ns aims at
a WNS of about −0.85 ns (8.5% of P). Whether the routed, extracted baseline
lands between 5% and 10% of P is still to be judged.

## Failed attempts

| Run | What failed | Fix |
|---|---|---|
| core base, P = 9.3 ns | detailed placement (DPL-0036) beside the bus port logic after 1,551 hold buffers | bus inputs held for 10% of the bus period outside; P = 9.6 ns |
| core base, P = 9.6 ns | stored database 1.5 ns worse than the repair's own session: chained repair buffers and legalization | hook removes chained repair buffers; P = 10.0 ns |
| core base, P = 10.0 ns | clock fanout 16 on short H-tree segments | CTS_BUF_DISTANCE 50; tree rebuilt |
| core base, rerun, null | global route stopped with GRT-0232 in the third antenna repair round, after jumpers | MAX_REPAIR_ANTENNAS_ITER_GRT = 2 |
| core base, rerun, null | global route stopped with GRT-0232 in the second round, two cells over by one track | `-allow_congestion`; detailed routing clears it |
| core base | global route stopped again with GRT-0232 inside `repair_antennas`, whose own incremental route `-allow_congestion` does not reach | MAX_REPAIR_ANTENNAS_ITER_GRT = 1; base and skew restarted from global route, rerun and null stopped |
| core skew | global route stopped twice with GRT-0232 in the incremental route after the global-route repair, after an hour of congestion iterations, on cells of zero capacity beside the bus input ports (`bus_rsp_rdata[16]`, `[17]`) | every incremental route gets `-allow_congestion` (ORFS passes it to the first route only); all four runs restarted from global route, and skew and null from the post-CTS stage, since the trim step's ECO routes got the flag too |
| core base, skew | with 30 congestion iterations on the incremental routes (the first route's count) the base's routes ended with overflow and its antenna repair stopped with GRT-0232; the skew's antenna repair stopped with DPL-0036 on a diode at the data cache SRAM's `A_DIN[0]`, inside the macro's halo | the incremental routes keep the router's 50 iterations; `repair_antennas` gets `-allow_congestion`, and on DPL-0036 a diode in an SRAM halo is moved out beside its pin and legalized with a 1000 by 500 um reach (`flow/common/route_repair.tcl`, before global and detailed routing) |

With one antenna round an earlier base run's global route finished in
2,942 s. Its repair at global-route parasitics, in the flow's two-corner
session, ended at setup WNS −1.174 ns and TNS −22.4 ns, with hold at
+0.048 ns. That run was stopped in detailed routing when the routing repair
setup changed, and every run was routed again from global route.

The skew run's long nets at the bus port logic come from the hold buffers
of the post-CTS repair (1,737 in the skew run, 1,941 in the base). Many of
them are placed far from the registers they feed, since the area beside
the bus ports is full: `hold14523` at x = 22 um, y = 652 um drives
`u_bus.bus_req_wdata[27]` at y = 471 um. Such nets carry most of the
antenna violations that the repair diodes fix.

# Core runs

All four runs of the full core (`base`, `rerun`, `skew`, `null`) start from
one CTS database, built by the `tree` run with the core clock period
P = 10.0 ns. Its stage hashes still match the committed sources and settings
(the tree stages report "up to date"), and its RTL is that of commit 3606346.
Global routing of the full core failed three times before a setting held, so
no run has been routed and no bar has been judged yet. Every figure below is a flow
or stage figure, named with the run and stage that gave it.

![Placement of the base run after the post-CTS repair](placement_post_cts.png)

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

With one antenna round the base run's global route finished in 2,942 s.
Its repair at global-route parasitics, in the flow's two-corner session,
ended at setup WNS −1.174 ns and TNS −22.4 ns, with hold at +0.048 ns. Its
detailed routing had only started when this record was written.

# Engine example cases

Each case is a graph and menu pair in the exchange formats, small enough to check by hand. They come from the worked examples of the design review and from the limits that a reason can name. You run one with the engine built under `build/engine`:

```
build/engine/skew_engine --graph tests/cases/engine/unit_cycle.graph.tsv \
    --menu tests/cases/engine/unit_cycle.menu.tsv --out schedule.tsv --log engine.log
```

The table gives the figures that the engine printed for each case with the default solver. Slacks are in nanoseconds.

| Case | What it exercises | Choice | TNS before, after | Reasons |
|---|---|---|---|---|
| review1_prerepair_hold | a −0.18 hold miss before hold repair does not force an SRAM advance | r1 (−0.110) | −0.120, −0.0045 | A_DIN hold: shortfall, left to repair. Read pin: shortfall, menu offers no larger advance |
| review1_met_hold_small | met holds of 3 and 4 ps at the trim step keep zero shift feasible | a1 (0.002) | −0.050, −0.0481 | cycle of the setup and the 3 ps hold, most favourable ratio 0.95 |
| review2_group_lend | a group of eight failing flops borrows from a +0.05 outgoing path | a3 (0.300) | −2.400, −0.385 | flops: shortfall, a4 would break the WNS floor. Lending path: conflict through two R registers, promote |
| review2_gate_fanout | a gate check of −0.40 is not fixed at the cost of 64 sinks | none (target 0) | −3.600, −3.600 | every pin: conflict through different R registers, promote |
| review7_single_ratio | one ratio of 0.48 meets both the −0.20 setup and the +0.11 hold | a2 (0.215) | −0.200, 0 | none |
| review7_ratio_range | a ratio range of 0.48 to 0.52 names no conflict | a1 (0.200) | −0.200, −0.010 | shortfall, the conflict does not stand with ratio 0.48 |
| review8_rounding | rounding to 0.32 would break 32 read endpoints | d1 (0.280) | −1.140, −0.076 | address pins: shortfall, d2 would break the guard band of r0 |
| trim_hold_shortfall | a failing hold at the trim step is fixed ahead of setup | r1 (−0.035) | −0.020, 0 | R to R hold: unscheduled |
| caps_dont_touch | the latency cap and a dont-touch node as limits | a1 (0.100) | −0.300, −0.205 | latency_cap (total −0.105) and dont_touch |
| unit_cycle | unit factors, a setup loop of −0.20 between two groups | b1 (0.100) | −0.300, −0.200 | cycle, both multipliers 1 |
| trim_hold_guard | a trim graph whose passing hold terms carry `hold_guard` 0.065 ns | d1 (0.030) | −0.060, −0.0315 | b_reg/D: cycle of s1 and the guarded h1 (−0.0097). z_reg/D: unscheduled |
| howard_three_loops | after the SRAM loop sets β at −0.150, two copies of a unit loop tie at β −0.010 in the next level | o_400 (0.400) | −1.240, −0.440 | read pins: cycles of −0.30 and −0.10 through R. Each b_reg/D: the loop of −0.02 between its two groups |

The unit-factor case also runs with `--solver flow`, and with `--log` the engine cross-checks Howard's policy iteration against Lawler's bisection and the linear program, and the flow against the linear program.

# L2 slice runs

## Baseline at P = 9.0 ns

The base run took the slice from synthesis to the routed, extracted block
at P = 9.0 ns, with the flow of `flow/common` unchanged and the settings
of `flow/l2/config.mk`. Its stages took 425 s (post-CTS repair and the two
hold sessions), 1,211 s (global route and its repair), 7,491 s (detailed
routing on four cores of a machine loaded to about 45, with three antenna
rounds) and 155 s (final stage). The tree run (synthesis to the clock
tree) took about four minutes. signoff wrote the netlist and parasitics
(`--only parasitics`), and the judge timed them one mode and corner a
session (`base/routed_judge.txt`):

| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Failing setup | Hold WNS (ns) | Failing hold |
|---|---|---|---|---|---|---|
| func | slow | −0.608 | −67.75 | 709 | +0.064 | 0 |
| func | fast | +5.040 | 0 | 0 | +0.027 | 0 |
| test | slow | −0.608 | −67.75 | 709 | +0.064 | 0 |
| test | fast | +5.052 | 0 | 0 | +0.027 | 0 |

The WNS is 6.8% of P, inside the band of 5% to 10%. Every failing
endpoint starts at an SRAM read (707, TNS −67.69 ns) or at a register
feeding a clock gate (2, −0.062 ns), so every one is a path that the tool
can reach. By their ends, 698 are register data pins (−63.81 ns) and 11
are clock gate enables (−3.94 ns); none is an SRAM input
(`build/judge/l2/base/func.slow.endpoints.tsv`). The worst ones are the
enables of the miss queue entries' clock gates, fed from the way-0 tag
SRAM, and the response buffer, fed from the way-1 tag SRAM:

```
  setup sram_read      -0.608  u_miss.g_entry[0].u_gate/GATE (from u_arrays.g_tag[0].u_tag/A_DOUT[17])
  setup sram_read      -0.538  u_miss.g_entry[1].u_gate/GATE (from u_arrays.g_tag[0].u_tag/A_DOUT[17])
  setup sram_read      -0.396  u_port.response_line[116]$_DFF_P_/D (from u_arrays.g_tag[1].u_tag/A_DOUT[13])
```

The stage judge read the worst path at −0.897 ns after the post-CTS stage
and −0.613 ns after global route (`base/post_cts_judge.tsv`,
`base/grt_judge.tsv`), so the routed block lost only 5 ps against global
route. The routed block holds 28,717 standard cells (fill cells aside) of
421,300 um², 63.9% of the 658,800 um² of rows (counted on `6_final.odb`).

`make record BLOCK=l2 RUN=base` then ran signoff (`--only
timing,placement,routing,antenna,grid,equiv,drc`, 1,540 s) and the judge
on signoff's parasitics (`base/report.txt`, `base/figures.tsv`). The
judge's figures equal those above. Equivalence, placement, grid, routing,
antenna, DRC, the clock checks and the SDC checks pass. Two checks fail:

```
  slack        fail
      setup/func/slow_1p08V_125C: -0.60847 ns (at least 0), u_arrays.g_tag[0].u_tag/A_DOUT[17] to u_miss.g_entry[0].u_gate/GATE; 709 of 4362 endpoints miss, by 67.75 ns in all
  electrical   fail
      slew/func/slow_1p08V_125C: 66 pins over; worst u_arrays.g_bank[1].u_data_way0/A_BM[15] 1.275 ns (at most 0.5952)
      capacitance/func/slow_1p08V_125C: 71 pins over; worst u_arrays.g_bank[1].u_data_way0/A_DOUT[15] 155.1 fF (at most 64)
```

The slack miss is the baseline's setup WNS that the period was chosen for.
The electrical misses lie at SRAM pins, as on the core. The slew pins are
65 byte-mask inputs (`A_BM`) of the four data SRAMs and the clock pin of
the way-0 tag SRAM, and the capacitance pins are 70 data outputs
(`A_DOUT`) of the data SRAMs and one of the way-1 tag SRAM
(`max_slew.rpt` and `max_capacitance.rpt` of the slow corner). Their
causes were not traced on the slice.

![Placement of the routed base run (6_final.odb), fill cells hidden](placement_base_final.png)

## Rerun

The rerun started from the same CTS database on four cores, beside the
base run, and was finished and recorded in a later session (`make flow
BLOCK=l2 RUN=rerun`, then `make record BLOCK=l2 RUN=rerun` at commit
38f5608, whose flow and settings for the slice equal those of the base
run). Its post-CTS database and its final database equal the base run's
byte for byte (`4_cts.odb`, `6_final.odb`, `6_final.def` and `6_final.v`),
and its record (`rerun/report.txt`) gives every figure of the base run:
WNS −0.608 ns, TNS −67.75 ns, 709 failing setup endpoints, no hold
failure, 66 slew and 71 capacitance pins, and the same signoff verdicts.
Its stages took 479 s (post-CTS), 1,208 s (global route), 7,759 s
(detailed routing on four cores beside other runs) and 102 s (final),
and signoff 1,811 s. The slice's flow therefore rebuilds its baseline
exactly, and no band of run-to-run noise is seen.

## How the period was chosen

P must put the routed baseline's slow-corner setup WNS between 5% and 10%
of P. Three periods were tried, each from synthesis on, and judged at each
stage by `judge/stage.sh` (placement-estimated parasitics, func mode, slow
corner; test mode gives the same setup figures):

| P (ns) | CTS database | Post-CTS | Global route | Routed | Share of P | Record |
|---|---|---|---|---|---|---|
| 9.4 | −1.309 | −0.487 | −0.257 | −0.305 | 3.2% | `period_9.4/` |
| 9.2 | −1.484 | −0.563 | −0.388 | −0.428 | 4.7% | `period_9.2/` |
| 9.0 | −2.158 | −0.897 | −0.613 | −0.608 | 6.8% | `tree/`, `base/` |

Synthesis gives the same 19,462 cells at every period, since the flow maps
for area. The periods differ from placement on.

At 9.4 ns the worst path after the post-CTS stage ran from the way-0 tag
SRAM into the enable of the clock gate of miss queue entry 0. The tree
builder clocks the SRAM at 2.21 ns, through six delay buffers and its bank
gate, and the gate at 0.96 ns, so the 5.71 ns access time and 2.57 ns of
compare logic missed by 0.487 ns:

```
  2.209 ^ u_arrays.g_tag[0].u_tag/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
  7.919 ^ u_arrays.g_tag[0].u_tag/A_DOUT[10]
 10.489 v u_miss.g_entry[0].u_gate/GATE (sg13g2_slgcp_1)
 10.002   data required time
 -0.487   slack (VIOLATED)
```

The repair after global route took it to −0.257 ns, and the routed block
read −0.305 ns (22 endpoints, TNS −2.38 ns, all SRAM read paths and two
writeback gate enables), 3.2% of P. The routed critical delay is thus
9.7 ns, fixed mostly by the SRAM and the clock skew that the repair cannot
change.

P = 9.2 ns was started when the first attempt had reached global route.
The core's routed blocks had read 0.13 to 0.34 ns worse than their global
route, which put the 9.4 ns block at 4% to 6% of P, so 9.2 ns was to take
the band's lower half. P = 9.0 ns was started from the first attempt's
routed figure: with a critical delay of 9.7 ns the middle of the band
(7.5%) lies at 9.03 ns. That attempt read −0.608 ns routed,
6.8% of P, so P = 9.0 ns is frozen. The 9.2 ns attempt ran in a copy of
the working tree with only the period changed, at a lower priority, and
read −0.428 ns routed (248 failing endpoints, TNS −19.9 ns), 4.7% of P,
just short of the band (`period_9.2/routed_judge.txt`). The 9.4 ns attempt's
routed judge report is `period_9.4/routed_judge.txt`.

## What failed or went unchecked

- signoff's slack and electrical checks fail on both runs, as described
  above. The causes of the electrical misses at the data SRAMs' `A_BM`
  and `A_DOUT` pins were not traced on the slice.
- The 9.2 ns attempt has no signoff record, only the judge on signoff's
  parasitics.
- The stage figures use placement-estimated parasitics and are not sign-off
  figures.
- No tool run (skew or null) has been made on the slice.

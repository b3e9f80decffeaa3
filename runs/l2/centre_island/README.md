# L2 slice, centre island trial

The slice's second rows stood back to back in an island at the middle of
the core (commit 8b7be0b, core 1300.32 x 1050.84 um), so that every SRAM
pin edge faced one of two bands of logic, joined by passages of about
188 um at the island's ends. The base run at P = 8.9 ns was stopped in
detailed routing, once the stage judge had read global route.

| Stage | Setup WNS, slow (ns) | Setup TNS (ns) | Failing |
|---|---|---|---|
| post-CTS (`4_cts`) | −1.037 | −341.9 | 911 |
| global route (`5_1_grt`) | −1.458 | −466.7 | 979 |

The first floorplan read −0.897 and −0.613 ns at the same stages at
P = 9.0 ns (`runs/l2/first_floorplan`). The worst path at global route ran
from `u_miss.head[0]` in the upper band through six placement buffers and
the left passage to `u_memory.mem_req_wdata[6]` in the lower band. Of the
slice's cells, the miss queue stood mostly in the upper band (2,321 of
2,790) and the pipeline mostly in the lower one (1,263 of 1,766), so
transfers between them crossed the island.

Fix: the second rows went back beside the edge rows, a channel of 40 um of
rows inside each edge row's halo (`flow/common/sram_place.tcl`), which
keeps the logic in one band. The judge's figures of both stages are in
`4_cts_judge.tsv` and `5_1_grt_judge.tsv`.

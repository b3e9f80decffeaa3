include = "signoff/core_small.limits.toml"
name = "core_small-$run"
design = "designs/core_small.json"

[vars]
run = "base"

[[mode]]
name = "func"
sdc = ["flow/core/core.sdc"]

[[mode]]
name = "test"
sdc = ["flow/core/core.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/flow/core_small/tree/results/ihp-sg13g2/core_small/tree/1_2_yosys.v"
odb = "build/flow/core_small/$run/results/ihp-sg13g2/core_small/$run/6_final.odb"
gds = "build/flow/core_small/$run/results/ihp-sg13g2/core_small/$run/6_final.gds"

[[allow]]
what = "constant_output"
names = ["bus_req_addr[0]", "bus_req_addr[1]"]
reason = "every bus request is word aligned, so the two low address bits are always 0"

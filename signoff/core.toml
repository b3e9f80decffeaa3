include = "signoff/core.limits.toml"
name = "core-$run"
design = "designs/core.json"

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

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[files]
synth = "build/flow/core/tree/results/ihp-sg13g2/core/tree/1_2_yosys.v"
odb = "build/flow/core/$run/results/ihp-sg13g2/core/$run/6_final.odb"
gds = "build/flow/core/$run/results/ihp-sg13g2/core/$run/6_final.gds"

[[allow]]
what = "constant_output"
names = ["bus_req_addr[0]", "bus_req_addr[1]"]
reason = "every bus request is word aligned, so the two low address bits are always 0"

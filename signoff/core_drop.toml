include = "signoff/core_drop.limits.toml"
name = "core_drop-$run"
design = "designs/core_drop.json"

[vars]
run = "base"

[[mode]]
name = "func"
sdc = ["flow/core_drop/core_drop.sdc"]

[[mode]]
name = "test"
sdc = ["flow/core_drop/core_drop.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[files]
synth = "build/flow/core_drop/tree/results/ihp-sg13g2/core_drop/tree/1_2_yosys.v"
odb = "build/flow/core_drop/$run/results/ihp-sg13g2/core_drop/$run/6_final.odb"
gds = "build/flow/core_drop/$run/results/ihp-sg13g2/core_drop/$run/6_final.gds"

[[allow]]
what = "constant_output"
names = ["bus_req_addr[0]", "bus_req_addr[1]"]
reason = "every bus request is word aligned, so the two low address bits are always 0"

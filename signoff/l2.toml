include = "signoff/l2.limits.toml"
name = "l2-$run"
design = "designs/l2.json"

[vars]
run = "base"

[[mode]]
name = "func"
sdc = ["flow/l2/l2.sdc"]

[[mode]]
name = "test"
sdc = ["flow/l2/l2.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/flow/l2/tree/results/ihp-sg13g2/l2/tree/1_2_yosys.v"
odb = "build/flow/l2/$run/results/ihp-sg13g2/l2/$run/6_final.odb"
gds = "build/flow/l2/$run/results/ihp-sg13g2/l2/$run/6_final.gds"

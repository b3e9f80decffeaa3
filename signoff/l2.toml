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

[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]"]
reason = "every memory request is word aligned, so the two low address bits are always 0"

[[allow]]
what = "unread_input"
names = ["bus_req_addr[0]", "bus_req_addr[1]", "bus_req_burst"]
reason = "the slice ignores bus_req_burst and the address bits below the word, as the specification's upstream port states"

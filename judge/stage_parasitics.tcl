# Stage parasitics for the judge

# Write the netlist and placement-estimated parasitics of one corner. The
# stage has no wires yet, so the platform's layer RC stands in for
# extraction.
read_liberty $::env(JUDGE_STAGE_LIB)
foreach library $::env(JUDGE_STAGE_MACROS) { read_liberty $library }
read_db $::env(JUDGE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(JUDGE_SPEF_OUT)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(JUDGE_NETLIST_OUT)

# Judge extraction

# Extract the final layout at the platform's nominal RC, for runs that have
# no parasitics from signoff.
read_db $::env(JUDGE_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(JUDGE_EXTRACTED)/nominal.spef
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} \
  $::env(JUDGE_EXTRACTED)/final.v

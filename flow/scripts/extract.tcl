# Parasitic extraction

set stage_input $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).odb
source flow/scripts/open_design.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).spef

# Parasitic extraction

set stage_input $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).odb
source flow/scripts/open_design.tcl
source flow/scripts/parasitics.tcl
extract_kit_parasitics $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).spef

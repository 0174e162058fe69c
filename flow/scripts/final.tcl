# Final database, DEF for the GDS, and extracted parasitics

set stage_input $::env(FLOW_DIR)/5_4_eco_hold.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FINAL_DEF)
write_verilog $::env(FLOW_DIR)/6_final.v

source flow/scripts/parasitics.tcl
extract_kit_parasitics $::env(FLOW_DIR)/6_final.spef

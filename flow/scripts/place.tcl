# Placement

set stage_input $::env(FLOW_DIR)/2_floorplan.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place the cells, then the pins against them
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scripts/pin_groups.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

# Place again with the pins fixed
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
write_db $::env(FLOW_DIR)/3_1_global_place.odb

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Give every tie input a tie cell of its own
# Flops without a reset still have a RESET_B pin, so a single tie-high net would otherwise reach some ten thousand pins across the die.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Repair slew, capacitance and fanout
# Both modes hold scan_en and test_mode by case analysis, which would hide their fanout, so they are freed for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def

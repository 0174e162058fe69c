# Detailed routing

set stage_input $::env(FLOW_DIR)/5_1_grt.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Fill the rows before routing
# Fill cells without decap go in first, so that the router sees every Metal1 rail piece it must keep clear of.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route on Metal2 to Metal5, with pin access on Metal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set route_args [list \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route again
# Diodes need free sites, so the fill comes out around each round and goes back after it.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  repair_antennas -iterations 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/5_2_route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $::env(FLOW_DIR)/5_2_route.odb

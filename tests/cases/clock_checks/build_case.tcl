# Small case databases

set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog [file join [file dirname [info script]] clock_case.v]
link_design clock_case
initialize_floorplan -die_area {0 0 90 70} -core_area {5 5 85 65} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells in rows
# core_4 and its branch buffer go to the far corner, so that clk_core has a skew of some tens of picoseconds.
set x 6.0
set row 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {$name in {core_4 u_core_far}} continue
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$x + $width > 60.0} {
    set x 6.0
    incr row
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round((5.0 + 3.78 * $row) * $dbu)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width + 1.0}]
}
[$block findInst u_core_far] setLocation [expr {round(40.0 * $dbu)}] [expr {round((5.0 + 3.78 * 10) * $dbu)}]
[$block findInst core_4] setLocation [expr {round(70.0 * $dbu)}] [expr {round((5.0 + 3.78 * 13) * $dbu)}]
foreach name {u_core_far core_4} {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement

# Block the north-east corner
set keepout [odb::dbBlockage_create $block [expr {70 * $dbu}] [expr {50 * $dbu}] [expr {90 * $dbu}] [expr {70 * $dbu}]]
write_db $out_dir/good.odb

# Write a SPEF from the placement estimate
# The case has no routing to extract, and a written estimate is enough to take the checks through read_spef.
source $::env(RC_TCL)
estimate_parasitics -placement -spef_file $out_dir/good.spef

# Delay one crossing register's clock
# tx_0 captures from core_0 and is one of three clk_tx registers on a crossing, so a delay cell in front of its clock pin puts that pair over the match limit while the clk_tx mean moves by a third as much.
source $::env(PROJECT_ROOT)/flow/scripts/clock_tools.tcl
set tx_clock_pin [[$block findInst tx_0] findITerm CLK]
delay_pin $tx_clock_pin 1 sg13g2_dlygate4sd3_1
write_db $out_dir/late_crossing.odb

# Take the delay cells out again
$tx_clock_pin disconnect
$tx_clock_pin connect [$block findNet tx_leaf_clk]
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} {
    set delay_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delay_net
  }
}

# Drop the keep-out
odb::dbBlockage_destroy $keepout
write_db $out_dir/no_keepout.odb

# Cut the clk_core branch to the registers
set core_clk [$block findNet core_clk]
foreach iterm [$core_clk getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    $iterm disconnect
  }
}
write_db $out_dir/cut.odb

# Floorplan

source flow/scripts/open_design.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers, which repair rebuilds where they are needed
remove_buffers

# Replace flops by scan flops
# Swap before the grid is built, because scan_replace crashes afterwards on this kit.
# Reset and crossing synchronizers stay plain flops, so that shifting can never clear a domain or end a chain on a synchronizer.
# scan_replace skips dont_touch instances, and the mark is cleared again because the tree builder stops on it.
set synchronizer_pattern {(^|[./])(u_[^./]*sync|[^./]*synchronizer|stages)}
set synchronizers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $synchronizer_pattern [$inst getName]]} {
    lappend synchronizers $inst
    $inst setDoNotTouch 1
  }
}
puts "Synchronizer flops kept off the chains: [llength $synchronizers]"
scan_replace
foreach inst $synchronizers {
  $inst setDoNotTouch 0
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.0f um2, macros %.0f um2 in %d instances" $cell_area $macro_area [llength $macros]]

# Size the outline
# Utilization counts cells and macros over the core less the keep-out, which is a quarter of the die height on a side plus its halo.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set halo $::env(KEEPOUT_HALO)
set keepout_fraction $::env(KEEPOUT_SIDE_FRACTION)
set needed [expr {($cell_area + $macro_area) / $utilization}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2}]
  set core [expr {($aspect * $height - 2 * $margin) * ($height - 2 * $margin)}]
  set keepout [expr {pow($keepout_fraction * $height + $halo - $margin, 2)}]
  if {$core - $keepout < $needed} {
    set low $height
  } else {
    set high $height
  }
}

# Snap the core to whole rows and sites
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Lay tracks on the cells' grid
# The platform's tracks miss the cells' pin grid, so every routing layer gets the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Mark the PLL keep-out
# The square sits in the north-east corner of the die, and its halo widens it on the west and south sides.
set keepout_side [expr {round($keepout_fraction * $die_height / 0.005) * 0.005}]
set keepout_x [expr {$die_width - $keepout_side - $halo}]
set keepout_y [expr {$die_height - $keepout_side - $halo}]
set keepout_box [list $keepout_x $keepout_y $die_width $die_height]
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}[lmap value $keepout_box {to_dbu $value}]
foreach layer_name $::env(BLOCKED_LAYERS) {
  set layer [[$block getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {to_dbu $value}]
}

# Keep the grid's TopMetal1 straps out as well, because pdngen stops a strap only at an obstruction on its own layer
foreach layer_name $::env(GRID_BLOCKED_LAYERS) {
  set layer [[$block getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {to_dbu $value}]
}
puts [format "Keep-out from (%.2f, %.2f), side %.2f um with its halo" $keepout_x $keepout_y [expr {$keepout_side + $halo}]]

# Find the memories by master and name
proc find_macro {master_name path} {
  global block
  set pattern "^[string map {/ {[./]}} $path]\$"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no $master_name at $path"
}
set act_buffer [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_capture/u_act_buffer/u_macro]
set obs_buffer [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_capture/u_obs_buffer/u_macro]
set profile [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist u_align/u_profile/u_macro]
set aligned [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist u_align/u_aligned/u_macro]
set bank0 [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist u_solver/u_bank0/u_macro]
set bank1 [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist u_solver/u_bank1/u_macro]

# Place a macro by its lower-left corner
# The kit's macros have their pins on the south edge, so R0 faces the pins down and MX faces them up.
proc place_memory {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set core_box [$block getCoreArea]
set core_x0 [expr {double([$core_box xMin]) / $dbu}]
set core_y0 [expr {double([$core_box yMin]) / $dbu}]
set core_x1 [expr {double([$core_box xMax]) / $dbu}]
set core_y1 [expr {double([$core_box yMax]) / $dbu}]
set spacing $::env(MACRO_SPACING)

# Place the capture buffers on the south edge, pins up
lassign [macro_size $act_buffer] capture_width capture_height
place_memory $act_buffer $core_x0 $core_y0 MX
place_memory $obs_buffer [expr {$core_x0 + $capture_width + $spacing}] $core_y0 MX

# Place the factor banks on the north edge, pins down
lassign [macro_size $bank0] bank_width bank_height
place_memory $bank0 $core_x0 [expr {$core_y1 - $bank_height}] R0
place_memory $bank1 [expr {$core_x0 + $bank_width + $spacing}] [expr {$core_y1 - $bank_height}] R0

# Place the profile on the south edge in the east corner, pins up
lassign [macro_size $profile] profile_width profile_height
place_memory $profile [expr {$core_x1 - $profile_width}] $core_y0 MX

# Hang the aligned buffer from the keep-out on the east edge, pins down
# Its pinless top edge meets the keep-out, so the two east macros leave no wall across the core between them.
lassign [macro_size $aligned] aligned_width aligned_height
set aligned_y [expr {floor(($keepout_y - $aligned_height) / 0.005) * 0.005}]
place_memory $aligned [expr {$core_x1 - $aligned_width}] $aligned_y R0

# Report the macros
foreach inst [list $act_buffer $obs_buffer $bank0 $bank1 $aligned $profile] {
  set box [$inst getBBox]
  puts [format "%-40s %-3s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Check the plan's clearances
set bank_gap [expr {$keepout_x - ($core_x0 + 2 * $bank_width + $spacing)}]
set south_gap [expr {$core_x1 - $profile_width - ($core_x0 + 2 * $capture_width + $spacing)}]
puts [format "North pin gap %.2f um, south gap between u_obs_buffer and u_profile %.2f um" $bank_gap $south_gap]
if {$bank_gap < 40 || $south_gap < $spacing + 40} {
  error "the macros do not fit the outline"
}

# Cut the rows around macros
# The kit needs no well taps, so the rows are only cut.
# Rows end 2.8 um from a memory's upper and lower edges: with 2 um, the top row under the north factor banks (2.18 um below them, its NWell on the upper side) left 1.565 um of PWell to the memories' NWell, under the deck's 1.8 um (NW.b1). The NWell gap is the row gap less 0.615 um there, so 2.8 um leaves 2.185 um whichever way a row faces.
cut_rows -halo_width_x 2 -halo_width_y $::env(ROW_HALO_Y)

# Trim the rows at the keep-out
# cut_rows leaves placement blockages alone, and the followpins would otherwise run through the keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $keepout_y] || [$box xMax] <= [to_dbu $keepout_x]} continue
  lassign [$row getOrigin] row_x row_y
  set sites [expr {int(([to_dbu $keepout_x] - $row_x) / [$site getWidth])}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# Place the pins by interface
source flow/scripts/pin_groups.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

# Build the power grid
source flow/scripts/power_grid.tcl

# Report utilization
set core_area [expr {$core_width * $core_height}]
set keepout_area [expr {($core_x1 - $keepout_x) * ($core_y1 - $keepout_y)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
puts [format "Utilization %.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $placed_utilization $cell_area $macro_area [expr {$core_area - $keepout_area}]]

write_db $::env(FLOW_DIR)/2_floorplan.odb

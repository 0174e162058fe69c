# Pin groups by interface and edge

# Find the edges of the macros that bound each group
proc macro_box {path} {
  global block dbu
  set pattern "^[string map {/ {[./]}} $path]\$"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "no macro at $path"
}
set die_box [$block getDieArea]
set die_x1 [expr {double([$die_box xMax]) / $dbu}]
set die_y1 [expr {double([$die_box yMax]) / $dbu}]

# Find the PLL keep-out's west edge, halo included
# The keep-out is the only placement blockage that reaches the die's north edge.
set pll_x ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == [$die_box yMax]} {
    set pll_x [expr {double([$box xMin]) / $dbu}]
  }
}
if {$pll_x eq ""} {
  error "no keep-out on the north edge"
}
set act_buffer_box [macro_box u_capture/u_act_buffer/u_macro]
set obs_buffer_box [macro_box u_capture/u_obs_buffer/u_macro]
set bank0_box [macro_box u_solver/u_bank0/u_macro]
set bank1_box [macro_box u_solver/u_bank1/u_macro]
set profile_box [macro_box u_align/u_profile/u_macro]
set aligned_box [macro_box u_align/u_aligned/u_macro]

# Sort the ports into groups
set west_pins {}
set south_pins {}
set east_pins {}
set north_pins {}
set pll_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(act_|coef_)} { lappend west_pins $name }
    {^(obs_|clk_obs$)} { lappend south_pins $name }
    {^(reg_|clk_reg$)} { lappend east_pins $name }
    {^clk_(core|tx|test)$} { lappend pll_pins $name }
    {^(rst_|test_|scan_)} { lappend north_pins $name }
    default { error "port $name has no edge" }
  }
}

# Actuator and coefficient ports on the west edge, above u_act_buffer
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.2f-%.2f" [expr {[lindex $act_buffer_box 3] + 10}] [expr {[lindex $bank0_box 1] - 10}]]

# Observation input and clk_obs on the south edge, between u_obs_buffer and u_profile
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.2f-%.2f" [expr {[lindex $obs_buffer_box 2] + 10}] [expr {[lindex $profile_box 0] - 10}]]

# Register port and clk_reg on the east edge, between u_profile and u_aligned
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.2f-%.2f" [expr {[lindex $profile_box 3] + 10}] [expr {[lindex $aligned_box 1] - 10}]]

# PLL clocks on the north edge beside the keep-out
# The PLL sits in the keep-out, so its outputs enter the block within the last 40 um before the halo.
set_io_pin_constraint -pin_names $pll_pins \
  -region [format "top:%.2f-%.2f" [expr {$pll_x - $::env(PLL_PIN_SPAN)}] [expr {$pll_x - 2}]]

# Resets and test pins in the rest of the north gap between u_bank1 and the keep-out
set_io_pin_constraint -pin_names $north_pins \
  -region [format "top:%.2f-%.2f" [expr {[lindex $bank1_box 2] + 10}] [expr {$pll_x - $::env(PLL_PIN_SPAN) - 10}]]

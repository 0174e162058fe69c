# Memory output loads

# Report the largest load on any memory output pin at the slow corner
proc report_macro_loads {stage} {
  set scene [sta::find_scene slow]
  set limit [expr {$::env(MEMORY_OUTPUT_CAP_LIMIT) * 1e-12}]
  set worst 0.0
  set worst_pin none
  set pins 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      set load [$net capacitance $scene max]
      incr pins
      if {$load > $limit} {
        incr over
      }
      if {$load > $worst} {
        set worst $load
        set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$pins == 0} {
    error "no memory output pin found"
  }
  set summary [format "%s memory output load slow: worst %.2f fF at %s, %d of %d pins over %.0f fF" \
    $stage [expr {$worst * 1e15}] $worst_pin $over $pins [expr {$limit * 1e15}]]
  puts $summary
  set channel [open $::env(REPORT_DIR)/timing_summary.txt a]
  puts $channel $summary
  close $channel
}

# Report the largest slew on any memory input at the slow corner
proc report_macro_input_slews {stage} {
  set worst 0.0
  set worst_pin none
  set pins 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} continue
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $::env(MEMORY_INPUT_SLEW_LIMIT)} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$pins == 0} {
    error "no memory input pin found"
  }
  set summary [format "%s memory input slew slow: worst %.3f ns at %s, %d of %d pins over %.3f ns" \
    $stage $worst $worst_pin $over $pins $::env(MEMORY_INPUT_SLEW_LIMIT)]
  puts $summary
  set channel [open $::env(REPORT_DIR)/timing_summary.txt a]
  puts $channel $summary
  close $channel
}

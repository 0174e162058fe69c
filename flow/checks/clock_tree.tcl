# Clock insertion and skew check

source [file join [file dirname [info script]] open_checks.tcl]
set insertion_limit [check_limit CLOCK_INSERTION_LIMIT 2.7]
set skew_limit [check_limit CLOCK_SKEW_LIMIT 0.6]
set failures {}
set tag "clock_tree $mode $corner"
puts "$tag: parasitics $::parasitics"
puts "$tag: limits are $insertion_limit ns insertion at the latest register and $skew_limit ns skew"
puts "$tag: a register's arrival is the mean of its early and late rise times"
puts "$tag: macro clock pins are listed beside their clock but not counted in skew, because the tree clocks them early on purpose"

if {$mode eq "func"} {
  set clock_names {clk_core clk_tx clk_obs clk_reg}
} else {
  set clock_names {clk_test}
}
foreach clock_name $clock_names {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    lappend failures "$clock_name is not defined by [file tail $::sdc_file]"
    continue
  }

  # Collect register arrivals
  set arrivals {}
  foreach iterm [register_sinks $clock_name] {
    set pin [sta_pin $iterm]
    set arrival [mean_arrival_at $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      lappend failures "$clock_name has no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    lappend failures "$clock_name reaches no register"
    continue
  }

  # Judge the latest register and the spread
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d registers, insertion mean %.3f ns, latest %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $tag $clock_name [llength $arrivals] [expr {$sum / [llength $arrivals]}] $latest $latest_pin $earliest $earliest_pin $skew]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns is over %s ns" $clock_name $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns is over %s ns" $clock_name $skew $skew_limit]
  }

  # List the macro clock pins
  set mean [expr {$sum / [llength $arrivals]}]
  foreach iterm [macro_clock_pins $clock_name] {
    set pin [sta_pin $iterm]
    puts [format "%s %s macro %s: arrival %.3f ns, %.3f ns ahead of the register mean, not counted in skew" \
      $tag $clock_name [get_full_name $pin] [mean_arrival_at $pin] [expr {$mean - [mean_arrival_at $pin]}]]
  }
}

# Look for registers cut off from every clock
set unclocked [unclocked_registers]
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins have no clock, first [lrange $unclocked 0 4]"
}

finish_check clock_tree $failures

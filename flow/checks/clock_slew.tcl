# Clock slew check

source [file join [file dirname [info script]] open_checks.tcl]
set failures {}
set tag "clock_slew $mode $corner"
puts "$tag: parasitics $::parasitics"
puts "$tag: every pin of a clock's tree, from its port to the register and memory clock pins, is judged against the clock-path limit of set_max_transition, rise and fall apart"

# Find the pins of a clock's tree
# The walk goes from the clock's ports through every cell whose output still carries the clock (muxes, buffers, gates) and stops at the register and macro clock pins.
proc clock_tree_pins {clock_name} {
  set pins {}
  set nets {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    lappend pins $source
    set bterm [$::block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta_pin $iterm]
      if {$pin eq "" || ![clocked_by $pin $clock_name]} continue
      lappend pins $pin
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set output_pin [sta_pin $output]
        if {$output_pin ne "" && [clocked_by $output_pin $clock_name]} {
          lappend pins $output_pin
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Name the kind of a tree pin
proc pin_kind {pin sinks} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[dict exists $sinks [get_full_name $pin]]} {
    return register
  }
  switch -glob [$master getName] {
    *mux* { return mux }
    *lgcp* { return gate }
    default { return buffer }
  }
}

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

  # Take the clock's limit on each edge
  set limits {}
  foreach edge {rise fall} {
    if {![dict exists $::clock_slew_limits $clock_name $edge]} {
      lappend failures "$clock_name has no clock-path $edge transition limit in [file tail $::sdc_file], so its tree cannot be judged"
      continue
    }
    dict set limits $edge [dict get $::clock_slew_limits $clock_name $edge]
  }
  if {[dict size $limits] < 2} continue
  if {[dict get $limits rise] == [dict get $limits fall]} {
    set limit_text "limit [dict get $limits rise] ns"
  } else {
    set limit_text "limits [dict get $limits rise] ns rise, [dict get $limits fall] ns fall"
  }

  # Collect the tree and its clock pins
  # A memory lists the clock pins of both its clocks, so only the pins that this clock reaches are its sinks.
  # Sinks that the walk did not reach are added, so that every one is judged.
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[clocked_by $pin $clock_name]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set tree_pins [clock_tree_pins $clock_name]
  set walked {}
  foreach pin $tree_pins {
    dict set walked [get_full_name $pin] 1
  }
  set unreached 0
  dict for {name pin} $sinks {
    if {![dict exists $walked $name]} {
      lappend tree_pins $pin
      incr unreached
    }
  }
  if {[dict size $sinks] == 0 || [llength $tree_pins] == 0} {
    lappend failures "$clock_name has no register clock pin, so its tree has no pins to judge"
    continue
  }

  # Judge every pin on both edges
  set kinds {}
  set worst {0.0 none none}
  set over {}
  foreach pin $tree_pins {
    set name [get_full_name $pin]
    dict incr kinds [pin_kind $pin $sinks]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || abs($slew) > 1e3} {
        lappend failures "$clock_name has no $edge slew at $name"
        continue
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name $edge]
      }
      if {$slew > [dict get $limits $edge]} {
        lappend over [format "%s %s %.3f ns" $name $edge $slew]
      }
    }
  }
  set counts [lmap kind {port mux buffer gate register macro} {
    expr {[dict exists $kinds $kind] ? "[dict get $kinds $kind] $kind" : "0 $kind"}
  }]
  puts [format "%s %s: %d pins judged (%s), worst %.3f ns (%s) at %s, %s, %d over" \
    $tag $clock_name [llength $tree_pins] [join $counts ", "] [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] \
    $limit_text [llength $over]]
  if {$unreached > 0} {
    puts "$tag $clock_name: $unreached clock pins were not on the walk from the port and were judged on their own"
  }
  if {[llength $over] > 0} {
    lappend failures "$clock_name has [llength $over] pin edges over its $limit_text, first [lrange $over 0 4]"
  }
}

# Look for clock pins that no clock reaches
set unclocked [unclocked_registers]
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins have no clock and no slew to judge, first [lrange $unclocked 0 4]"
}

finish_check clock_slew $failures

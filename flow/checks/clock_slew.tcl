# Clock slew check

source [file join [file dirname [info script]] open_checks.tcl]
set failures {}
set tag "clock_slew $mode $corner"
puts "$tag: parasitics $::parasitics"

# Find the pins of a clock's tree
# The walk goes from the clock's ports through every cell whose output still carries the clock (muxes, buffers, gates) and stops at the register and macro clock pins.
proc clock_tree_pins {clock_name} {
  set pins {}
  set nets {}
  foreach source [get_property [get_clocks $clock_name] sources] {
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

# Gather clock-path limits from the SDC
# A limit counts for a clock when it names the clock and is not restricted to data paths.
set clock_limits {}
foreach call $::transition_limits {
  set value ""
  set objects {}
  set data_only 0
  foreach word $call {
    if {$word eq "-data_path"} {
      set data_only 1
    } elseif {[string match -* $word]} {
      continue
    } elseif {$value eq ""} {
      set value $word
    } else {
      lappend objects {*}$word
    }
  }
  if {$data_only} continue
  foreach clock [all_clocks] {
    if {[lsearch -exact $objects $clock] < 0} continue
    set clock_name [get_name $clock]
    if {![dict exists $clock_limits $clock_name] || $value < [dict get $clock_limits $clock_name]} {
      dict set clock_limits $clock_name $value
    }
  }
}
if {[dict size $clock_limits] == 0} {
  puts "$tag: [file tail $::sdc_file] sets no clock-path transition limit, so the slews below are for information only"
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

  # Measure every pin of the tree
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set worst_tree {0.0 none}
  set worst_sink {0.0 none}
  set tree_pins [clock_tree_pins $clock_name]
  set over {}
  set limit [expr {[dict exists $clock_limits $clock_name] ? [dict get $clock_limits $clock_name] : ""}]
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > [lindex $worst_tree 0]} {
      set worst_tree [list $slew $name]
    }
    if {[dict exists $sinks $name] && $slew > [lindex $worst_sink 0]} {
      set worst_sink [list $slew $name]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.3f ns" $name $slew]
    }
  }
  if {[dict size $sinks] == 0 || [llength $tree_pins] == 0} {
    lappend failures "$clock_name reaches no register"
    continue
  }
  puts [format "%s %s: %d tree pins, worst %.3f ns at %s; worst clock pin %.3f ns at %s%s" \
    $tag $clock_name [llength $tree_pins] {*}$worst_tree {*}$worst_sink \
    [expr {$limit eq "" ? ", no limit" : ", limit $limit ns"}]]
  if {[llength $over] > 0} {
    lappend failures "$clock_name has [llength $over] tree pins over $limit ns, first [lrange $over 0 4]"
  }
}

# Look for clock pins that no clock reaches
set unclocked [unclocked_registers]
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins have no clock and no slew to judge, first [lrange $unclocked 0 4]"
}

finish_check clock_slew $failures

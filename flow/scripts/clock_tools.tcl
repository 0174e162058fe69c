# Clock tree procedures

# Find the STA pin of a database pin
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tell whether a pin is clocked by the named clock
proc clocked_by {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# List the register clock pins of a clock, macros left out
# Only a macro has clock pins of two clocks, so a register needs no check of its clock.
proc register_sinks {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# List the macro clock pins of a clock
proc macro_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] && [clocked_by $pin $clock_name]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Mean late arrival over a list of database pins
proc mean_arrival {iterms} {
  if {[llength $iterms] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Collect the sinks below a clock net, through clock buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[tree_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# List the clock gates of a clock
proc clock_gates {clock_name} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [sta_pin [$inst findITerm CLK]]
    if {$pin ne "" && [clocked_by $pin $clock_name]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Registers behind one gate
proc gated_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [tree_sinks $net]
}

# Registers of a clock that none of its gates drives
proc ungated_sinks {clock_name gates} {
  set gated {}
  foreach gate $gates {
    foreach iterm [gated_sinks $gate] {
      dict set gated $iterm 1
    }
  }
  set free {}
  foreach iterm [register_sinks $clock_name] {
    if {![dict exists $gated $iterm]} {
      lappend free $iterm
    }
  }
  return $free
}

# Find an unused instance name
proc free_name {prefix} {
  while {[$::block findInst "${prefix}_[incr ::clock_edits]"] ne "NULL"} {}
  return "${prefix}_$::clock_edits"
}

# Put a buffer between a clock pin and its net
proc buffer_before {iterm master_name} {
  set net [$iterm getNet]
  set name [free_name clkdelay]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $::block "${name}_net"]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $iterm connect $out
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay one clock pin by a number of buffers
proc delay_pin {iterm stages master_name} {
  for {set i 0} {$i < $stages} {incr i} {
    buffer_before $iterm $master_name
  }
}

# Delay a whole clock at its port
proc delay_root {clock_name master_name} {
  set port_net [[$::block findBTerm $clock_name] getNet]
  buffer_before [lindex [$port_net getITerms] 0] $master_name
  estimate_parasitics -placement
}

# Hang a macro clock pin on the earliest point of its branch that is still later than the target
# The pin gets its own buffer at that point, so that the branch it leaves keeps its load.
proc hang_early {iterm target} {
  set pin_name [get_full_name [sta_pin $iterm]]
  set before [get_property [sta_pin $iterm] arrival_max_rise]
  set net [$iterm getNet]
  set chosen ""
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    if {[get_property [sta_pin $driver] arrival_max_rise] < $target - 0.15} break
    set chosen $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq "" || $chosen eq [$iterm getNet]} {
    puts [format "Macro %s stays at %.3f ns" $pin_name $before]
    return
  }
  set name [free_name clkmacro]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set out [odb::dbNet_create $::block "${name}_net"]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $out
  $iterm connect $out
  foreach candidate [$chosen getITerms] {
    if {[$candidate isOutputSignal]} {
      $buffer setLocation {*}[[$candidate getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  puts [format "Macro %s moved from %.3f to %.3f ns (target %.3f)" $pin_name $before \
    [get_property [sta_pin $iterm] arrival_max_rise] $target]
}

# Clock pins of the registers on each side of the crossing between two clocks
proc crossing_pins {first second} {
  set sides [dict create $first {} $second {}]
  foreach {from to} [list $first $second $second $first] {
    set clock_pins {}
    foreach pin [all_registers -clock $from -clock_pins] {
      dict set clock_pins [get_full_name $pin] $pin
    }
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                        -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
      set end_inst [[[$path_end vertex] pin] instance]
      set capture [sta::find_pin "[get_full_name $end_inst]/CLK"]
      if {$capture ne ""} {
        dict lappend sides $to $capture
      }
      foreach pin [[$path_end path] pins] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
          dict lappend sides $from $pin
          break
        }
      }
    }
  }
  dict for {clock_name pins} $sides {
    dict set sides $clock_name [lsort -unique $pins]
  }
  return $sides
}

# Mean arrival on each side of the crossing
proc crossing_arrivals {first second} {
  if {![info exists ::crossing_sides]} {
    set ::crossing_sides [crossing_pins $first $second]
  }
  set means {}
  foreach clock_name [list $first $second] {
    set sum 0.0
    set pins [dict get $::crossing_sides $clock_name]
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    lappend means [expr {$sum / max(1, [llength $pins])}]
  }
  return $means
}

# Split clock nets over the fanout limit
# The builder can leave more branches than the limit on a small domain's root net, so each group of loads, taken from west to east, gets a buffer of its own.
proc split_wide_clock_nets {limit} {
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set name "clksplit_[incr split]"
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set branch [odb::dbNet_create $::block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $branch
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "Clock nets split by $split buffers"
}

# Clock nets that drive only buffers and gates
proc trunk_nets {} {
  set trunks {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
        set leaf 1
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Collect the register and macro clock pins below a clock net, through buffers and clock gates
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$out ne "NULL"} {
      lappend sinks {*}[leaf_sinks $out]
    }
  }
  return $sinks
}

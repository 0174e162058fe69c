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

# Delay a clock pin by buffers that stand at its net's driver
# The last buffer then drives the pin's wire alone. Stood at the pin, the first buffer took the far end of the wire: at the far ends of the test clock's two long branches to the obs and reg muxes its input read 0.319 and 0.302 ns against the 0.3 ns clock transition limit (shift, slow, clean build of commit eec6b6f).
proc delay_pin_at_driver {iterm stages master_name} {
  set location {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set location [[$other getInst] getLocation]
    }
  }
  if {[llength $location] != 2} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driving cell on its net"
  }
  for {set i 0} {$i < $stages} {incr i} {
    [buffer_before $iterm $master_name] setLocation {*}$location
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

# Drive a clock from its mux to the centre of its loads
# The mux stands at the clock's entry, so the way to the loads is a trunk of evenly spaced buffers, first down and then across. Each trunk net has one load, which the tree builder leaves alone, and the tree is built from the last buffer at the centre.
proc build_trunk {mux_name step} {
  set mux [$::block findInst $mux_name]
  set root_net [[$mux findITerm X] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads [lsearch -all -inline -not -exact [$root_net getITerms] [$mux findITerm X]]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $loads])}]
  set centre_y [expr {round($sum_y / [llength $loads])}]
  lassign [$mux getLocation] start_x start_y
  set down [expr {abs($centre_y - $start_y)}]
  set length [expr {$down + abs($centre_x - $start_x)}]
  set stages [expr {max(1, int(ceil(double($length) / ($step * $::dbu))))}]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set net $root_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {double($length) * $stage / $stages}]
    if {$distance <= $down} {
      set x $start_x
      set y [expr {round($start_y + ($centre_y > $start_y ? 1 : -1) * $distance)}]
    } else {
      set x [expr {round($start_x + ($centre_x > $start_x ? 1 : -1) * ($distance - $down))}]
      set y $centre_y
    }
    set name [free_name clktrunk]
    set buffer [odb::dbInst_create $::block $master $name]
    set out [odb::dbNet_create $::block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Trunk of %s: %d buffers over %.0f um to (%.1f, %.1f) um, %d loads" $mux_name [expr {$stages + 1}] \
    [expr {double($length) / $::dbu}] [expr {double($centre_x) / $::dbu}] [expr {double($centre_y) / $::dbu}] [llength $loads]]
  return $net
}


# Drive a group of clock pins from a new buffer at their centroid
proc drive_group {net iterms master_name} {
  set name [free_name clkgates]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $::block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Split a list of pins into groups of at most a size, in columns by x and then by y
proc pin_groups {iterms size} {
  set columns [expr {max(1, int(round(sqrt(double([llength $iterms]) / $size))))}]
  set by_x [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set groups {}
  for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
    set column [lrange $by_x $first [expr {$first + $per_column - 1}]]
    set by_y [lsort -integer -index 0 [lmap item $column {list [lindex [[[lindex $item 1] getInst] getLocation] 1] [lindex $item 1]}]]
    for {set start 0} {$start < [llength $by_y]} {incr start $size} {
      lappend groups [lmap item [lrange $by_y $start [expr {$start + $size - 1}]] {lindex $item 1}]
    }
  }
  return $groups
}

# Give clock gates a shallow tree of their own from a net
# The gates are grouped by place, each group gets a buffer at its centroid, and the group buffers are driven through as few levels as the fanout limit allows, so that every gate sees the same few stages from the net. Tree buffers left without a load are removed.
proc build_gate_tree {net gates size master_name} {
  set pins [lmap gate $gates {$gate findITerm CLK}]
  set levels 0
  while {[llength $pins] > 1} {
    set inputs {}
    foreach group [pin_groups $pins $size] {
      lappend inputs [drive_group $net $group $master_name]
    }
    set pins $inputs
    incr levels
  }
  set removed [remove_idle_buffers]
  puts [format "Clock gates on a tree of their own: %d gates, %d levels, %d idle tree buffers removed" \
    [llength $gates] $levels $removed]
}

# Remove clock buffers that drive nothing
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
  return $removed
}

# clk_core and clk_tx match check

source [file join [file dirname [info script]] open_checks.tcl]
set match_limit [check_limit CLOCK_MATCH_LIMIT 0.5]
set failures {}
set tag "clock_match $mode $corner"
puts "$tag: parasitics $::parasitics"
puts "$tag: on every path between clk_core and clk_tx, the launching and capturing clock pins must agree within $match_limit ns"
puts "$tag: a register's arrival is the mean of its early and late rise times"

if {$mode ne "func"} {
  lappend failures "the match is defined in func mode only"
  finish_check clock_match $failures
  return
}
foreach clock_name {clk_core clk_tx} {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    lappend failures "$clock_name is not defined by [file tail $::sdc_file]"
  }
}
if {[llength $failures] > 0} {
  finish_check clock_match $failures
  return
}

# Tell whether a pin is on a memory
proc on_macro {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Pair every crossing endpoint with its launching registers
# The endpoints come from one path each, and the launching registers from a walk of each endpoint's fanin, because the N worst paths to an endpoint can all come from one wide cone and miss a startpoint.
# The walk applies no path exceptions, and the constraints set none between these two clocks.
set arrivals {}
set paths {}
set macro_pairs 0
set port_ends 0
foreach {from to} {clk_core clk_tx clk_tx clk_core} {
  set endpoints {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 10000000 -endpoint_path_count 1 -path_delay min_max] {
    dict set endpoints [$path_end pin] [get_property $path_end endpoint_clock_pin]
  }
  set count 0
  set worst {}
  dict for {endpoint capture} $endpoints {
    if {$capture eq "" || $capture eq "NULL"} {
      incr port_ends
      continue
    }
    foreach launch [get_fanin -to $endpoint -startpoints_only -flat] {
      if {![get_property $launch is_register_clock] || ![clocked_by $launch $from]} continue
      if {[on_macro $launch] || [on_macro $capture]} {
        incr macro_pairs
        continue
      }

      # Measure both clock pins once
      foreach pin [list $launch $capture] {
        if {![dict exists $arrivals $pin]} {
          dict set arrivals $pin [mean_arrival_at $pin]
        }
      }
      set launch_time [dict get $arrivals $launch]
      set capture_time [dict get $arrivals $capture]
      if {![string is double -strict $launch_time] || ![string is double -strict $capture_time]
          || abs($launch_time) > 1e3 || abs($capture_time) > 1e3} {
        lappend failures "no clock arrival on the path from [get_full_name $launch] to [get_full_name $capture]"
        continue
      }
      set gap [expr {$launch_time - $capture_time}]
      lappend paths [list $gap [get_full_name $launch] [get_full_name $capture]]
      incr count
      if {[llength $worst] == 0 || abs($gap) > abs([lindex $worst 0])} {
        set worst [list $gap [get_full_name $launch] [get_full_name $capture]]
      }
    }
  }
  if {$count == 0} {
    lappend failures "no register path from $from to $to was found"
    continue
  }
  puts [format "%s: %s to %s, %d paths to %d endpoints, worst gap %.3f ns from %s to %s" \
    $tag $from $to $count [dict size $endpoints] {*}$worst]
}
puts "$tag: $macro_pairs paths with a memory clock pin and $port_ends port endpoints left out, because the memories are clocked early on purpose and a port has no clock pin"

# Judge every path
if {[llength $paths] > 0} {
  set paths [lsort -real -decreasing -index 0 [lmap entry $paths {
    linsert $entry 0 [expr {abs([lindex $entry 0])}]
  }]]
  set over {}
  foreach entry $paths {
    if {[lindex $entry 0] > $match_limit} {
      lappend over $entry
    }
  }
  lassign [lindex $paths 0] magnitude gap launch capture
  puts [format "%s: %d paths judged (launching and capturing register pairs), worst gap %.3f ns (launch minus capture) from %s to %s, %d over %s ns" \
    $tag [llength $paths] $gap $launch $capture [llength $over] $match_limit]
  foreach entry [lrange $over 0 9] {
    puts [format "%s over: %.3f ns from %s to %s" $tag {*}[lrange $entry 1 end]]
  }
  if {[llength $over] > 0} {
    lappend failures [format "%d paths have a clock gap over %s ns, worst %.3f ns from %s to %s" \
      [llength $over] $match_limit $gap $launch $capture]
  }
}

finish_check clock_match $failures

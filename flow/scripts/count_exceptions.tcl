# Timing exception counts

set mode $::env(COUNT_MODE)
set database [expr {[info exists ::env(COUNT_DB)] ? $::env(COUNT_DB) : "$::env(FLOW_DIR)/6_final.odb"}]
set sdc_file [expr {[info exists ::env(COUNT_SDC)] ? $::env(COUNT_SDC) : $::env([string toupper $mode]_SDC)}]
foreach input [list $database $sdc_file] {
  if {![file readable $input]} {
    puts "count $mode: FAIL (cannot read $input)"
    exit 1
  }
}

# Load the routed database at the slow corner
set ::env(CORNERS) slow
set stage_input $database
source $::env(PROJECT_ROOT)/flow/scripts/open_design.tcl
source $::env(RC_TCL)
suppress_message STA 1010
puts "count $mode: read $database"

# Record every exception while the SDC is read
# Case analysis is applied, because it decides which pins are constant. The path exceptions are recorded but not applied, so that each one is counted on the paths as they are before any exception removes them.
set exceptions {}
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set other_commands {set_clock_groups set_disable_timing set_case_analysis set_data_check set_clock_sense set_sense}
# Find the file and line of the command being read
# read_sdc evaluates each line of the mode's SDC itself, so only a file that the SDC sources leaves a source frame.
proc source_place {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
    if {[dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"} break
  }
  return [list [info script] $::sta::include_line]
}
foreach command [concat $path_commands $other_commands] {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::count_$command
  proc ::$command {args} [format {
    lassign [source_place] file line
    set text [string trim [lindex [split [read [set stream [open $file]]] "\n"] [expr {$line - 1}]]]
    close $stream
    lappend ::exceptions [list %1$s "[file tail $file]:$line" $text $args]
    if {"%1$s" ni $::path_commands} {
      uplevel 1 [list ::count_%1$s {*}$args]
    }
  } $command]
}
set ::clock_tree_built 1
read_sdc $sdc_file
puts "count $mode: [llength $exceptions] exceptions in [file tail $sdc_file]"

# Split a path exception into its options
# An option that the counts cannot follow stops the script, so that no exception goes uncounted.
proc path_options {arguments} {
  set options {from {} through {} to {} delay max}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -from - -to - -through {
        set arguments [lassign $arguments objects]
        dict lappend options [string range $word 1 end] {*}$objects
      }
      -setup { dict set options delay max }
      -hold { dict set options delay min }
      -ignore_clock_latency - -reset_path - -start - -end {}
      default {
        if {![string is double -strict $word]} {
          error "cannot count option $word"
        }
      }
    }
  }
  return $options
}

# Count the endpoints and startpoints of the paths that an exception names
# The reset ports carry no input delay, so the search takes unconstrained paths as well.
proc count_paths {options command} {
  set delay [dict get $options delay]
  if {$command eq "set_min_delay"} {
    set delay min
  }
  set arguments [list -path_delay $delay -unconstrained -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach key {from through to} {
    if {[llength [dict get $options $key]]} {
      lappend arguments -$key [dict get $options $key]
    }
  }
  set endpoints {}
  set startpoints {}
  foreach path_end [find_timing_paths {*}$arguments] {
    dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    dict set startpoints [get_full_name [get_property $path_end startpoint]] 1
  }
  return [list [dict size $endpoints] [dict size $startpoints]]
}

# Count the pins that a constant on a port reaches
# The walk goes forward from the port's net through every cell output that the constant settles.
proc constant_pins {port} {
  set reached {}
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set queue [list [get_nets [$port_net getName]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $reached $name] || [sta::pin_sim_logic_value $load] ni {0 1}} continue
      dict set reached $name 1
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $output] in {0 1}} {
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [dict size $reached]
}

# Count each exception
set failures 0
foreach exception $exceptions {
  lassign $exception command place text arguments
  if {$command eq "set_case_analysis"} {
    lassign $arguments value ports
    set count 0
    set names {}
    foreach port $ports {
      incr count [constant_pins $port]
      lappend names [get_full_name $port]
    }
    set result "[join $names] at $value, constant at $count pins"
  } elseif {$command in $path_commands} {
    if {[catch {lassign [count_paths [path_options $arguments] $command] endpoints startpoints} message]} {
      puts "count $mode $place failure: $message"
      incr failures
      continue
    }
    set count $endpoints
    set result "$endpoints endpoints from $startpoints startpoints"
  } else {
    puts "count $mode $place failure: $command is not counted by this script"
    incr failures
    continue
  }
  puts "count $mode $place: $text | $result"
  if {$count == 0} {
    puts "count $mode $place failure: matches nothing"
    incr failures
  }
}

if {$failures} {
  puts "count $mode: FAIL ($failures exceptions not counted or matching nothing)"
  exit 1
}
puts "count $mode: done"

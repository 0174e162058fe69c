# Hold buffer paths

source [file join [file dirname [info script]] open_checks.tcl]
set failures {}
set tag "hold_paths $mode $corner"
set paths_file $::env(HOLD_PATHS)
puts "$tag: parasitics $::parasitics"

# Name the clock at one end of a path
proc end_clock {clock pin} {
  set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
  if {[$pin is_top_level_port]} {
    append name " (port)"
  }
  return $name
}

# Find the hold buffers by the name repair_timing gives them
set outputs {}
foreach inst [$::block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set outputs [sta_pin $iterm] [$inst getName]
    }
  }
}
puts "$tag: [dict size $outputs] hold buffers"

# Take the worst hold path of every endpoint
set found {}
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
foreach path_end $path_ends {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[dict exists $outputs $pin]} {
      lappend names [dict get $outputs $pin]
    }
  }
  if {[llength $names] == 0} continue
  set slack [get_property $path_end slack]
  set launch [end_clock [get_property $path_end startpoint_clock] [get_property $path_end startpoint]]
  set capture [end_clock [get_property $path_end endpoint_clock] [get_property $path_end endpoint]]
  foreach name $names {
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $launch $capture]
    }
  }
}
puts "$tag: [llength $path_ends] endpoints, [dict size $found] buffers on an endpoint's worst path"

# Search through each remaining buffer
# An endpoint's worst path can miss a buffer whose own worst path ends elsewhere, so a buffer is settled only when its path has the slack of its output pin.
set searched 0
dict for {pin name} $outputs {
  set pin_slack [get_property $pin slack_min]
  if {![string is double -strict $pin_slack] || abs($pin_slack) > 1e20} {
    dict set found $name [list none none none]
    continue
  }
  if {[dict exists $found $name] && abs([lindex [dict get $found $name] 0] - $pin_slack) < 0.001} continue
  incr searched
  set path_end [lindex [find_timing_paths -through $pin -path_delay min] 0]
  if {$path_end eq ""} {
    dict set found $name [list none none none]
    continue
  }
  dict set found $name [list [get_property $path_end slack] \
    [end_clock [get_property $path_end startpoint_clock] [get_property $path_end startpoint]] \
    [end_clock [get_property $path_end endpoint_clock] [get_property $path_end endpoint]]]
}
puts "$tag: $searched buffers searched one by one"

# Write one line a buffer, then the count
# The file is renamed into place at the end, so a crash leaves no partial list behind.
set channel [open $paths_file.part w]
puts $channel "# $mode session at the $corner corner, parasitics $::parasitics"
dict for {name entry} $found {
  lassign $entry slack launch capture
  puts $channel [join [list $name $launch $capture [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]] \t]
}
puts $channel "end [dict size $found]"
close $channel
file rename -force $paths_file.part $paths_file
puts "$tag: [dict size $found] buffers written to $paths_file"

finish_check hold_paths $failures

# Block views in a one-instance wrapper

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set views $::env(VIEWS_DIR)
set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "$views/nahanni_dpd_func_$corner.lib"}]

proc fail {message} {
  puts "views: read-back at $::corner FAIL, $message"
  exit 1
}

# Read the kit's technology and cells, then the block's abstract and model
read_lef $::env(TECH_LEF)
read_lef $views/nahanni_dpd.lef
read_liberty [lindex $::env([string toupper $corner]_LIB_FILES) 0]
if {[catch {read_liberty $model} message]} {
  fail "the model cannot be read: $message"
}
set cell [get_lib_cells -quiet nahanni_dpd_func_$corner/nahanni_dpd]
if {[llength $cell] == 0} {
  fail "[file tail $model] has no cell nahanni_dpd"
}
set master [[ord::get_db] findMaster nahanni_dpd]
if {$master eq "NULL"} {
  fail "the abstract has no macro nahanni_dpd"
}

# Find every signal port of the database in the abstract and the model
set ports {}
set channel [open $work/ports.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name direction use
  if {$use in {POWER GROUND}} continue
  dict set ports $name [string tolower $direction]
}
close $channel
set missing {}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend missing "$name (abstract)"
  }
  if {[$cell find_liberty_port $name] eq "NULL"} {
    lappend missing "$name (model)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] ports missing: [join $missing {, }]"
}
puts "views: [dict size $ports] signal ports in the abstract and the model"

# Write and link a wrapper with one instance of the block
set widths {}
dict for {name direction} $ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [list $direction [expr {[dict exists $widths $base] ? max($bit, [lindex [dict get $widths $base] 1]) : $bit}]]
  } else {
    dict set widths $name [list $direction -1]
  }
}
set channel [open $work/wrapper.v w]
puts $channel "module nahanni_dpd_wrapper ([join [dict keys $widths] {, }]);"
dict for {base entry} $widths {
  lassign $entry direction top
  puts $channel [expr {$top < 0 ? "  $direction $base;" : "  $direction \[$top:0\] $base;"}]
}
puts $channel "  nahanni_dpd u_block ([join [lmap base [dict keys $widths] {string cat ".$base" "($base)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/wrapper.v
if {[catch {link_design nahanni_dpd_wrapper} message]} {
  fail "the wrapper does not link: $message"
}

# Constrain the wrapper with the block's clocks, exceptions, derates, drivers, loads and port budgets
# The derates are kept, because write_timing_model leaves them out of the model's arcs.
set lines {}
foreach file_name [list $work/model_func.sdc $work/ports_func.sdc] {
  set channel [open $file_name]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(current_design|set_input_delay|set_output_delay) } $line]} continue
    lappend lines $line
  }
  close $channel
}
set channel [open $work/budgets_$corner.sdc]
lappend lines [read $channel]
close $channel
set channel [open $work/wrapper_$corner.sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $work/wrapper_$corner.sdc

# Time every port through the model
source flow/scripts/views_ports.tcl
write_port_slacks $work/readback_slacks_$corner.txt

# Compare with the block's own port slacks, by port group
proc read_slacks {file_name} {
  set slacks {}
  set channel [open $file_name]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name direction check slack
    dict set slacks "$name $check" $slack
  }
  close $channel
  return $slacks
}
set flat [read_slacks $work/port_slacks_$corner.txt]
set wrapped [read_slacks $work/readback_slacks_$corner.txt]
set groups {}
set untimed {}
set worst {0.0 none}
dict for {key flat_slack} $flat {
  lassign $key name check
  regsub {\[\d+\]$} $name {} group
  if {![dict exists $wrapped $key]} {
    lappend untimed "$name $check (not in the wrapper)"
    continue
  }
  set model_slack [dict get $wrapped $key]
  if {($flat_slack eq "none") != ($model_slack eq "none")} {
    lappend untimed "$name $check (block $flat_slack, model $model_slack)"
    continue
  }
  if {$flat_slack eq "none"} continue
  set difference [expr {$model_slack - $flat_slack}]
  if {abs($difference) > abs([lindex $worst 0])} {
    set worst [list $difference "$name $check"]
  }
  set entry [expr {[dict exists $groups "$group $check"] ? [dict get $groups "$group $check"] : {0 1e9 1e9 0.0}}]
  lassign $entry count block_worst model_worst largest
  dict set groups "$group $check" [list [incr count] [expr {min($block_worst, $flat_slack)}] [expr {min($model_worst, $model_slack)}] \
    [expr {abs($difference) > abs($largest) ? $difference : $largest}]]
}

set report [open $work/readback_$corner.txt w]
set heading [format "%-6s %-14s %-6s %6s %12s %12s %16s" corner group check ports "block (ns)" "model (ns)" "largest diff (ns)"]
puts $report $heading
puts "views: $heading"
foreach key [lsort [dict keys $groups]] {
  lassign $key group check
  lassign [dict get $groups $key] count block_worst model_worst largest
  set line [format "%-6s %-14s %-6s %6d %12.3f %12.3f %16.3f" $corner $group $check $count $block_worst $model_worst $largest]
  puts $report $line
  puts "views: $line"
}
set summary [format "%s worst difference %.3f ns at %s" $corner {*}$worst]
puts $report $summary
puts "views: $summary"
foreach entry $untimed {
  puts $report "$corner timed on one side only: $entry"
}
foreach entry [lrange $untimed 0 9] {
  puts "views: timed on one side only: $entry"
}
close $report
if {[dict size $groups] == 0} {
  fail "no port was timed"
}
if {[llength $untimed]} {
  fail "[llength $untimed] port checks are timed on one side only"
}
puts "views: read-back at $corner PASS"

# Mode constraints at every corner

set mode $::env(VIEWS_MODE)
set ::env(CORNERS) [expr {[info exists ::env(VIEWS_SDC_CORNERS)] ? $::env(VIEWS_SDC_CORNERS) : "slow typ fast"}]
set stage_input $::env(VIEWS_DB)/6_final.odb
source flow/scripts/open_design.tcl

# Read the constraints with the tree built, then the one extraction at every corner with its capacitance scale
puts "views: reading [file tail $::env(VIEWS_SDC)] for $mode at $::env(CORNERS)"
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source flow/scripts/parasitics.tcl
read_corner_parasitics $::env(VIEWS_DB)/6_final.spef $::env(CORNERS)

# Record the worst setup and hold slack of each path group at each corner
set groups [lsort [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]]
set figures {}
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    foreach group $groups {
      set ends [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] -group_path_count 1]
      if {[llength $ends] == 0} continue
      set slack [get_property [lindex $ends 0] slack]
      dict set figures "$mode $corner $check [string map {{ } _} $group]" $slack
      puts [format "views: %s %s %s %-14s %8.3f ns" $mode $corner $check $group $slack]
    }
  }
}
set channel [open $::env(VIEWS_FIGURES) w]
dict for {key slack} $figures {
  puts $channel [format "%s %.4f" $key $slack]
}
close $channel

# Write the constraints as timed, every value resolved
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -digits 6 -no_timestamp $::env(VIEWS_SDC_OUT)
  puts "views: wrote $::env(VIEWS_SDC_OUT)"
}

# Compare with the figures of the original constraints
# The two sessions time the same database, so anything past rounding is a constraint that did not survive.
if {[info exists ::env(VIEWS_REFERENCE)]} {
  set reference {}
  set channel [open $::env(VIEWS_REFERENCE)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set reference [lrange $line 0 end-1] [lindex $line end]
  }
  close $channel
  set failures 0
  dict for {key expected} $reference {
    if {![dict exists $figures $key]} {
      puts "views: $key missing from the hand-off constraints"
      incr failures
      continue
    }
    set difference [expr {[dict get $figures $key] - $expected}]
    puts [format "views: %-36s original %8.3f hand-off %8.3f difference %7.4f ns" $key $expected [dict get $figures $key] $difference]
    if {abs($difference) > 0.001} {
      incr failures
    }
  }
  foreach key [dict keys $figures] {
    if {![dict exists $reference $key]} {
      puts "views: $key is new in the hand-off constraints"
      incr failures
    }
  }
  if {[dict size $reference] == 0 || $failures} {
    puts "views: hand-off SDC of $mode FAIL, $failures of [dict size $reference] figures differ by more than 1 ps"
    exit 1
  }
  puts "views: hand-off SDC of $mode PASS, [dict size $reference] figures within 1 ps"
}

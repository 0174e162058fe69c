# clk_core and clk_tx match check

source [file join [file dirname [info script]] open_checks.tcl]
set match_limit [check_limit CLOCK_MATCH_LIMIT 0.5]
set failures {}
set tag "clock_match $mode $corner"
puts "$tag: parasitics $::parasitics"
puts "$tag: the mean arrivals of the crossing registers on each side must agree within $match_limit ns"

if {$mode ne "func"} {
  lappend failures "the match is defined in func mode only"
  finish_check clock_match $failures
  return
}

# Take the crossing registers of each side
# Macro clock pins can start a crossing path but are left out, because the tree clocks them early on purpose.
set sides [crossing_pins clk_core clk_tx]
set summary {}
foreach clock_name {clk_core clk_tx} {
  set values {}
  set macros 0
  foreach pin [dict get $sides $clock_name] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macros
      continue
    }
    lappend values [list [mean_arrival_at $pin] [get_full_name $pin]]
  }
  if {[llength $values] == 0} {
    lappend failures "no $clock_name register sits on a crossing path"
    continue
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  dict set summary $clock_name [list $mean [lindex $values 0] [lindex $values end]]
  puts [format "%s %s: %d crossing registers (%d macro pins left out), mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
    $tag $clock_name [llength $values] $macros $mean [lindex $values 0 0] [lindex $values end 0]]
}

# Judge the mean gap and report the widest pair
if {[dict size $summary] == 2} {
  lassign [dict get $summary clk_core] core_mean core_first core_last
  lassign [dict get $summary clk_tx] tx_mean tx_first tx_last
  set gap [expr {$core_mean - $tx_mean}]
  if {[lindex $core_last 0] - [lindex $tx_first 0] >= [lindex $tx_last 0] - [lindex $core_first 0]} {
    set pair [list $core_last $tx_first]
  } else {
    set pair [list $core_first $tx_last]
  }
  lassign $pair core_pin tx_pin
  puts [format "%s: mean gap %.3f ns (clk_core minus clk_tx), widest pair %.3f ns between %s and %s" \
    $tag $gap [expr {abs([lindex $core_pin 0] - [lindex $tx_pin 0])}] [lindex $core_pin 1] [lindex $tx_pin 1]]
  if {abs($gap) > $match_limit} {
    lappend failures [format "mean gap %.3f ns is over %s ns" $gap $match_limit]
  }
}

finish_check clock_match $failures

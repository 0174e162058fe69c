# clk_core/clk_tx edge alignment window at the block's pins, for one corner (make alignment-window)
# A clk_tx edge that reaches its pin late takes slack from the hold checks of clk_core to clk_tx and the setup checks of clk_tx to clk_core,
# and one that comes early from the other two, so each side of the window is the smaller of its two slacks.

source $::env(PROJECT_ROOT)/flow/checks/open_checks.tcl
set slacks {}
foreach {from to} {clk_core clk_tx clk_tx clk_core} {
  foreach kind {max min} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 1]
    if {[llength $path_ends] == 0} {
      puts "alignment $corner: FAIL (no $kind path from $from to $to)"
      exit 1
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    dict set slacks $from,$to,$kind $slack
    puts [format "alignment %s: %s to %s, %s, worst slack %.3f ns at %s" $corner $from $to \
      [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [$path_end pin]]]
  }
}
set late [expr {min([dict get $slacks clk_core,clk_tx,min], [dict get $slacks clk_tx,clk_core,max])}]
set early [expr {min([dict get $slacks clk_tx,clk_core,min], [dict get $slacks clk_core,clk_tx,max])}]
puts [format "alignment %s: clk_tx may reach its pin up to %.3f ns late or %.3f ns early (%s)" $corner $late $early $::parasitics]
if {$late < 0 || $early < 0} {
  puts "alignment $corner: FAIL (no window)"
  exit 1
}
puts "alignment $corner: PASS"

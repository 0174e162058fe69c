# Worst slack at every port

# Write each data port's worst setup and hold slack, or none where no check reaches it
# The port's own slack is the worst of every path through it, which is far quicker than a path search from each port.
# Where no check is reached, OpenSTA leaves the required time at 0, so the slack is the arrival itself and is recorded as none.
proc write_port_slacks {file_name} {
  set channel [open $file_name w]
  foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {[llength [get_clocks -quiet $name]] || $direction ni {input output}} continue
    set pin [sta::find_pin $name]
    foreach {check side} {setup max hold min} {
      set slack [get_property $pin slack_$side]
      set arrivals [lmap edge {rise fall} {get_property $pin arrival_${side}_$edge}]
      set arrivals [lsearch -all -inline -not -regexp $arrivals {INF}]
      set unreached [expr {[llength $arrivals] && [string is double -strict $slack]
        && abs($slack - ($side eq "max" ? -[tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals])) < 1e-6}]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && !$unreached} {
        puts $channel [format "%s %s %s %.4f" $name $direction $check $slack]
      } else {
        puts $channel "$name $direction $check none"
      }
    }
  }
  close $channel
}

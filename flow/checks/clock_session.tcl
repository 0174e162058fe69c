# Clock checks in one session

set ::check_session 1
source [file join [file dirname [info script]] open_checks.tcl]

# Run each check, a crash counting as its failure
foreach check $::env(CLOCK_CHECKS) {
  if {[catch {source [file join [file dirname [info script]] $check.tcl]} message]} {
    puts "$check $mode $corner failure: stopped with $message"
    puts "$check $mode $corner: FAIL"
    lappend ::check_failures $check
  }
}
exit [expr {[llength $::check_failures] > 0}]

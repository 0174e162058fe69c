# Timing view for the own checks

if {![info exists ::checks_open]} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  set ::check_failures {}

  # Choose the parasitics of this corner
  # The sign-off command writes one extraction a corner, named after the kit corner of the standard-cell Liberty (slow_1p08V_125C.spef).
  # CHECK_SPEF overrides it with one file for every corner, or with a placement estimate when empty, for the small cases that have no sign-off output.
  if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
  } else {
    set library [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
    if {![regexp {^sg13g2_stdcell_(.+)\.lib$} $library -> kit_corner]} {
      puts "checks $mode $corner: FAIL (no kit corner in the Liberty name $library)"
      exit 1
    }
    if {![info exists ::env(CHECK_SIGNOFF)] || $::env(CHECK_SIGNOFF) eq ""} {
      puts "checks $mode $corner: FAIL (neither CHECK_SIGNOFF nor CHECK_SPEF names the parasitics)"
      exit 1
    }
    set spef [file join $::env(CHECK_SIGNOFF) parasitics $kit_corner.spef]
  }

  # Refuse missing inputs
  # A missing database or SPEF must end the session, because the checks below would otherwise measure nothing and pass.
  if {![file readable $::env(CHECK_DB)]} {
    puts "checks $mode $corner: FAIL (no database at $::env(CHECK_DB))"
    exit 1
  }
  if {$spef ne "" && ![file readable $spef]} {
    puts "checks $mode $corner: FAIL (no SPEF at $spef)"
    exit 1
  }

  # Load one corner
  set ::env(CORNERS) $corner
  set stage_input $::env(CHECK_DB)
  source $::env(PROJECT_ROOT)/flow/scripts/open_design.tcl
  source $::env(RC_TCL)
  set block [ord::get_db_block]

  # Record clock-path transition limits while the SDC is read
  # The timer gives no read access to a clock's slew limit, so each set_max_transition call is decoded by the timer's own argument parsers, which take clock objects and names alike, before it is passed on.
  # As in the timer, a -data_path call sets no clock-path limit and a later call replaces an earlier one.
  set ::clock_slew_limits {}
  rename ::set_max_transition ::checks_set_max_transition
  proc ::set_max_transition {args} {
    set words $args
    sta::parse_key_args set_max_transition words keys {} flags {-clock_path -data_path -rise -fall}
    if {[llength $words] == 2 && ([info exists flags(-clock_path)] || ![info exists flags(-data_path)])} {
      sta::parse_clk_cell_port_args [lindex $words 1] clocks cells ports
      set edges {}
      foreach edge {rise fall} {
        if {[info exists flags(-$edge)] || (![info exists flags(-rise)] && ![info exists flags(-fall)])} {
          lappend edges $edge
        }
      }
      foreach clock $clocks {
        foreach edge $edges {
          dict set ::clock_slew_limits [get_name $clock] $edge [lindex $words 0]
        }
      }
    }
    uplevel 1 [list ::checks_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  set ::sdc_file $::env([string toupper $mode]_SDC)
  read_sdc $::sdc_file

  # Read or estimate parasitics
  if {$spef ne ""} {
    read_spef $spef
    set ::parasitics "read from [file tail $spef]"
  } else {
    estimate_parasitics -placement
    set ::parasitics "placement estimate, so every figure is an estimate"
  }
  source $::env(PROJECT_ROOT)/flow/scripts/clock_tools.tcl
  set ::checks_open 1
}

# Mean of the early and late rise arrival at a pin
proc mean_arrival_at {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Register clock pins that no clock reaches
# Memory BIST clock pins are tied off by design, so they are left out.
proc unclocked_registers {} {
  set names {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]] == 0 && ![string match *BIST* $name]} {
      lappend names $name
    }
  }
  return $names
}

# Limit from the environment or the default
proc check_limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print a check's verdict for this session
# A standalone run exits here with the verdict, and a session of several checks exits after the last one.
proc finish_check {name failures} {
  set tag "$name $::mode $::corner"
  if {[llength $failures] == 0} {
    puts "$tag: PASS"
    set verdict 0
  } else {
    foreach failure $failures {
      puts "$tag failure: $failure"
    }
    puts "$tag: FAIL"
    set verdict 1
  }
  if {![info exists ::check_session]} {
    exit $verdict
  }
  if {$verdict} {
    lappend ::check_failures $name
  }
}

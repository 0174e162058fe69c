# Timing model and port slacks at one corner

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set ::env(CORNERS) $corner
set stage_input $::env(VIEWS_DB)/6_final.odb
source flow/scripts/open_design.tcl

# Read the func constraints without drivers and port budgets
# write_timing_model counts a port's driving cell into every arc, the clock port's included, and sets its own port delays.
puts "views: reading the func constraints and parasitics at $corner"
read_sdc $work/model_func.sdc
source flow/scripts/parasitics.tcl
read_corner_parasitics $::env(VIEWS_DB)/6_final.spef $corner

# Write the model from this corner alone
# With several corners loaded, the model of the fast corner takes the slow delays.
puts "views: writing the func model at $corner"
write_timing_model -library_name nahanni_dpd_func_$corner -cell_name nahanni_dpd $work/nahanni_dpd_func_${corner}_raw.lib

# Add the drivers and port budgets back
puts "views: timing the ports at $corner"
read_sdc $work/ports_func.sdc

# Count each port budget from the clock at its port instead of the reference register
# A model has no inner register to refer to, so a user adds the register's clock arrival to an input budget and takes it off an output budget.
set channel [open $work/ports_func.sdc]
set lines [split [read $channel] \n]
close $channel
set budgets [open $work/budgets_$corner.sdc w]
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{(\S+)\}\] )?(.*)$} \
          $line -> command value clock side pin_name ports]} {
    if {[string match set_*_delay* $line]} {
      error "cannot read the port budget: $line"
    }
    continue
  }
  set arrival [expr {$pin_name eq "" ? 0.0 : [get_property [get_pins $pin_name] arrival_${side}_rise]}]
  if {$command eq "set_input_delay"} {
    set value [expr {$value + $arrival}]
  } else {
    set value [expr {$value - $arrival}]
  }
  puts $budgets [format "%s %.4f -clock %s -%s -add_delay %s" $command $value $clock $side $ports]
}
close $budgets

# Record every port's worst setup and hold slack
source flow/scripts/views_ports.tcl
write_port_slacks $work/port_slacks_$corner.txt
puts "views: port slacks at $corner in [file tail $work/port_slacks_$corner.txt]"

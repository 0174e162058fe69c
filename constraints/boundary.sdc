# Boundary conditions shared by every mode

# Drive inputs from the outside buffers
set clock_ports [get_ports clk_*]
set data_inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Limit clock transitions
# Every clock edge stays within 0.3 ns at each pin of its tree, so that register and memory timing is read from the sharp-edge rows of the kit's tables and the insertion spread between corners stays small.
set_max_transition -clock_path 0.3 [all_clocks]

# Load outputs
set_load 0.020 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

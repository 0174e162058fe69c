# Nahanni-DPD, the specification's limits for the flat block nahanni_dpd

kind = "block"
kit = "ihp-sg13g2"

# Planned size was about 33,000 cells, and the ceiling twice that; the frozen design has about 81,000 logic cells with two rotation units, within 1.5 times this figure
cells = 66000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 is chip power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks; setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_obs"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Scan shift runs every domain on the test clock
[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Actuator tap, west edge, clk_tx
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [1.0, 7.0]

# Coefficient port, west edge, clk_tx; coef_ready comes from the actuator like the tap
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [1.0, 7.0]
output_ns = [0.0, 7.5]

# Observation input, south edge, timed from clk_obs at its pin because the receiver forwards it with the data
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [1.0, 8.3]
against = "pin"

# Register port, east edge, clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 13.7]
output_ns = [0.0, 13.7]

# Test ports in every mode, a quarter of the period of the clock that times them
[[timing.port]]
name = ["scan_*", "test_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in scan shift, against clk_test
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Clock sources are driven by a clock buffer
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

# Drivers and loads at the boundary
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: a 448-row snapshot solves in under 1 ms at 120 MHz
[[goal]]
figure = "bench_solve_cycles"
max = 119999

# Outline at RTL freeze: 2307.36 x 1776.60 um, 1.3:1, gives 52% starting utilization for the frozen netlist; a little room for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 4120000

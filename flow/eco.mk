# Nahanni-DPD timing ECO settings

# Repair margins on extracted wires
# The rounds read the extraction as the sign-off timing reads it (flow/scripts/parasitics.tcl: the technology LEF's via resistances, and the capacitance scaled by RCX_CAP_SCALES at each corner).
# On the final database of the working build of the new clock entry, that reading gave func setup +0.004 ns at the slow corner and hold +0.065 ns at the fast, as the sign-off command did; the nominal extraction with the platform's 2-ohm vias, which the rounds read before, had let the final round stop at +0.431 ns.
# The margins below were set while the rounds read the nominal extraction, and are kept as the allowance for the reroute after each round.
# A 0.03 ns hold margin left a memory data input 0.065 ns short at the fast corner, so hold is repaired to 0.1 ns.
# Setup was repaired to 0.02 ns, and sign-off then read +0.008 ns at the slow corner, so setup is repaired to 0.1 ns.
export ECO_SETUP_SLACK_MARGIN = 0.1
export ECO_FINAL_SETUP_SLACK_MARGIN = 0.4
export ECO_HOLD_SLACK_MARGIN = 0.1

# Buffers of the weakest size are resized above this load, in pF
export ECO_WEAK_BUFFER_LOAD = 0.06

# Clock pins more than the target ahead of their domain's latest register get a delay buffer, 0.05 ns inside the 0.6 ns skew limit
export ECO_SKEW_TARGET_NS = 0.55
export ECO_CLOCK_DELAY_LIMIT = 100
export ECO_CLOCK_DELAY_CELL = sg13g2_buf_2

# The final round reads the test clock plan of the shift round's database
export ECO_TEST_CLOCK_PLAN = 5_3_eco_test_clock.txt

# Longest span of wire that one buffer of a test clock delay chain drives, in um
# One sg13g2_buf_8 that drove about 1,400 um reached the far end at 0.319 ns against the 0.3 ns limit (shift, slow, clean build of commit 83976b2), so a span of at most 800 um is about half that wire.
export ECO_CLOCK_SPAN_UM = 800
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Capacitance scale of the kit's extraction rules at each corner, as the sign-off timing reads them
export RCX_CAP_SCALES = slow 1.12 typ 1 fast 0.88

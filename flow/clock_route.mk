# Nahanni-DPD clock tree and routing settings

# Clock tree
# The real tree spaces its trunk buffers for this die, about twice the trial's distance, because a buf_16 stage costs more than 400 um of clock wire at the slow corner.
export CLOCK_BUF_DISTANCE = 400
export CTS_STAGE_DELAY_NS = 0.12
export CTS_MACRO_LEAD_NS = 0.3
# Trunk buffers from the entry to the centre of the loads stand at most this far apart
export CLOCK_TRUNK_STEP = 800

# Repair after the tree
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.06
export HOLD_BUFFER_PERCENT = 10

# Global routing
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export CLOCK_MIN_LAYER = Metal3
export CLOCK_MAX_LAYER = Metal5

# Longest unbuffered clock wire
# The repair buffers every clock net of the shift tree, not only the test clock's way to its muxes. At 400 um it put a buf_8 into each trunk and gate tree segment (0.53 ns on clk_core's trunk at slow), and the resizer warns below 1471 um that a shorter limit adds delay.
export CLOCK_MAX_WIRE = 1400

# Nahanni-DPD routing settings

# Repair after global routing
export ROUTE_SETUP_SLACK_MARGIN = 0.05
export ANTENNA_RATIO_MARGIN = 20

# Detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export DETAILED_ROUTE_ITERATIONS = 64
export ANTENNA_ROUNDS = 3

# Nahanni-DPD flow settings

export DESIGN_NAME = nahanni_dpd
export DESIGN_NICKNAME = nahanni_dpd
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(file)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

# Kit views
PLATFORM_HOME_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_HOME_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_HOME_DIR)/lef/sg13g2_stdcell.lef
export RC_TCL = $(PLATFORM_HOME_DIR)/setRC.tcl

# Kit memories, every view taken from the PDK
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: map at the slow corner, repair at slow and fast
PLATFORM_LIB = $(PLATFORM_HOME_DIR)/lib
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Map with ABC's area script, which on this kit gives faster logic than the default script
export ABC_AREA = 1

# Build multipliers with Booth encoding
# The kit has no full-adder cell, so every partial-product row costs about 90 cells; Booth halves the rows, which gave 7% fewer logic cells and a placed WNS of -0.03 ns against -0.40 ns.
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIER_SEPARATOR = .
export SYNTH_HIERARCHICAL = 0

# Map unpacked arrays straight to flops and logic
# Every large store is a kit macro, and an array of wires read at a variable index would otherwise become a memory with asynchronous writes, which no pass maps.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Allow the solver's 256 x 30 reciprocal square-root table, a constant table that maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Leave the platform's excluded cells out of mapping and repair
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan
export PLACE_SITE = CoreSite
export CORE_MARGIN = 10
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT_RATIO = 1.3
export KEEPOUT_SIDE_FRACTION = 0.25
export KEEPOUT_HALO = 10
export MACRO_SPACING = 40
export MACRO_CHANNEL = 80
# Rows stop this far below and above a memory, so that the wells keep the deck's NWell spacing
export ROW_HALO_Y = 2.8
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
# PLL clock pins lie within this distance of the keep-out halo
export PLL_PIN_SPAN = 40
# Clock muxes stand this far inside the core from their ports
export CLOCK_MUX_INSET = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export GRID_BLOCKED_LAYERS = TopMetal1

# Power grid
export GRID_PIN_LAYER = TopMetal1

# Scan
export SCAN_CHAIN_LIMIT = 1000

# Placement
export PLACE_DENSITY = 0.60
export NUM_CORES = 8

# Memory outputs are buffered at their pins
# Every output of the kit's memories has a 0.064 pF limit in the slow Liberty, and a read register placed some 280 um from its pin put 71 fF on one of them after routing.
export MEMORY_OUTPUT_BUFFER = sg13g2_buf_2
export MEMORY_OUTPUT_CAP_LIMIT = 0.064

# Memory inputs over this slew at placement, in ns, are buffered at their pins
# The kit's memory inputs have a 0.595 ns limit in the slow Liberty. Two thirds of it leave room for routing, for sign-off's 12% more capacitance and for later hold cells in front of the buffer.
export MEMORY_INPUT_BUFFER = sg13g2_buf_2
export MEMORY_INPUT_SLEW = 0.4
export MEMORY_INPUT_SLEW_LIMIT = 0.595

# Size-1 registers over this load at placement, in pF, become size 2
# The size-2 scan flop costs 3% more area and halved the slew of a size-1 flop on 133 fF (0.84 to 0.44 ns at slow). At 0.1 pF the factor element norm netlist kept u_basis.share_multipliers, on 88 fF, at the start of its worst placed path.
export REGISTER_DRIVER_LOAD = 0.08

# Clock tree trial
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_INSERTION_LIMIT_NS = 2.7

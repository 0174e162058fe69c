# Nahanni-DPD sign-off configuration

include = ["signoff/nahanni_dpd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# clk_tx is divided from the PLL that makes clk_core, with aligned edges
related_clocks = [["clk_core", "clk_tx"]]

[vars]
flow = "build/flow"
final = "6_final"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/nahanni_dpd/base/1_2_yosys.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

# Leave the kit's extra rule decks out of the full run, as a release of over 10,000 cells does
# They run flat on one thread each, and the latch-up deck (extra4) ran over two and a half hours on this 4 mm2 die. They run on their own with `make signoff-extra-rules`.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location in the layout flow"

# Crossings between unrelated clocks, each named as the crossings section of the plan describes it
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.obs_start", "u_capture.obs_ack_level", "u_capture.obs_done_level", "u_regport.request_level", "u_regport.acknowledge_level"]
modes = ["func"]
reason = "levels of the four-phase handshakes between clk_core and clk_obs or clk_reg, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_reset.stages[1]", "u_clocks.u_obs_reset.stages[1]"]
modes = ["func"]
reason = "a partner domain's synchronized reset, read as a status level through a two-flop synchronizer so that the handshake waits while the partner is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_obs_n", "rst_reg_n"]
to = ["u_clocks.u_core_reset.stages", "u_clocks.u_tx_reset.stages", "u_clocks.u_obs_reset.stages", "u_clocks.u_reg_reset.stages"]
modes = ["func"]
reason = "outside resets, asserted at any time and released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_address", "u_regport.held_data"]
modes = ["func"]
reason = "a register access held in clk_reg from before request_level rises until the acknowledge returns, loaded in clk_core only after u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
modes = ["func"]
reason = "read data held in clk_core from before acknowledge_level rises until the request falls, loaded into reg_rdata in clk_reg only after u_acknowledge_sync shows the acknowledge"

# Port bits that the interface fixes but the design never uses
[[allow]]
what = "constant_output"
names = ["coef_index[5]"]
reason = "coef_index is six bits wide by the interface, and the store's 32 words use only indices 0 to 31, so the top bit is always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits, so the upper half of the 32-bit write data is not stored"

# Feed points generated from the final grid
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$flow/power_sources.toml"

# Hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/nahanni_dpd.lef"
built = "build/views/nahanni_dpd.lef"

[[rebuilt]]
committed = "views/nahanni_dpd_func_*.lib"
built = "build/views/nahanni_dpd_func_*.lib"

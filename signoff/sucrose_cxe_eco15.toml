include = "signoff/sucrose_cxe.limits.toml"
name = "sucrose_cxe-eco15"

# Release 1.5 is a functional ECO on the layout of release 1.4. make applies release 1.5's patches
# in eco/ after those of releases 1.2 to 1.4 to a copy of the RTL and the testbench, whose
# design.json names the patched files, and the synthesized netlist is that of the patched RTL.
design = "build/eco15/design.json"

# Run 18's second attempt failed only because the RTL reader timed out while another run shared
# the machine, so every tool's time-out is doubled.
patience = 2

[files]
synth = "build/eco15/synth/sucrose_cxe.v"
def = "build/eco15/flow/3_final.def"
gds = "build/eco15/flow/3_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FUNCTIONAL SCAN PORTS
# In func each stitched scan port is timed against its chain's domain clock with a nominal 100 ps
# outside; the locked limits give these ports budgets in shift alone.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# SHIFT PORT BUDGETS
# The locked limits give shift budgets to the scan ports alone. In shift every other clocked port
# is timed against test_clk with the same 3 ns, and the lanes keep their functional 500 ps hold.
# The tester holds scan_en for 500 ps after the test clock edge.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.5, 3.0]

# MACROS
# The kit's simulation models of both memories are wrong (the register file's has one clock), so
# the project's own stand behind the wrappers.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after placement; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_lane.u_write.write_gray", "u_rx_path.g_lane[*].u_read.read_gray"]
reason = "elastic buffer pointers in Gray code, each bit into a two-flop cxe_sync_bit of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_read.flush_request", "u_rx_path.g_lane[*].u_lane.u_write.flush_ack",
        "u_rx_path.g_lane[*].u_lane.u_write.overflow", "u_rx_path.g_lane[*].u_lane.u_block_lock.locked",
        "u_rx_path.g_lane[*].u_lane.error_toggle", "u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack",
        "u_cfg_cdc.status_req", "u_cfg_cdc.status_ack", "u_cfg_cdc.hclk_side_active"]
reason = "levels and toggles of the flush, configuration and status handshakes, each into a two-flop cxe_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_held"]
reason = "configuration held in hclk from the request until its acknowledge; the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_held", "u_cfg_cdc.done_toggle", "u_cfg_cdc.error_toggle"]
reason = "status, and the DONE and ERROR event toggles, held in the core from the request until its acknowledge; hclk copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.g_lane[*].u_lane.u_write.kinds"]
reason = "block kind flags written with their SRAM word; the core reads an entry only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst*_n", "hrst_n"]
reason = "asynchronous resets, each released by a reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "rx_rst*_n", "hrst_n"]
reason = "in shift test_mode bypasses the reset synchronizers, whose outputs are then held inactive, and the tester holds the resets high"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register file takes single 32-bit accesses to word offsets below 256, ignores protection and burst type, and tells IDLE and BUSY from a transfer by htrans[1] alone"

# POWER
# The block is fed over its supply pins, the M9 straps.
[power]
mode = "func"
workload = "test=workload"

# POWER GOAL
# Release 1.1 gates every SRAM clock pin. The figure rests on the kit's SRAM views, which charge a
# deselected clock edge as much as an access, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 205

# FROZEN LAYOUT
# Against release 1.4's final layout, which make rebuilds: no cell of it moves, and its clock
# trees, pins and outline stay. The ECO removes release 1.4's four next_first flops and the cells
# of release 1.4 that drove the changed logic alone, listed below from the ECO's record by
# eco/frozen_except.py after the 25 new flops, which are new sinks of the core clock tree.
[frozen]
start = "build/eco14/flow/3_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the new flops, new sinks of the core clock tree; the four flops that the ECO removes; and the cells of the old cones, which the new ones replace"
except = [
    "u_engine.parser.early_first_match$_DFF_P_", "u_engine.parser.early_first_stale$_DFF_P_", "u_engine.parser.early_seen$_DFFE_PP_",
    "u_engine.parser.first_dest_is_next$_DFF_P_", "u_engine.parser.first_dest_is_previous$_DFF_P_", "u_engine.parser.first_dest_is_start$_DFF_P_",
    "u_engine.parser.first_dest_is_table$_DFF_P_", "u_engine.parser.grant_first_running$_DFF_P_", "u_engine.parser.second_claim$_DFF_P_",
    "u_engine.parser.start_differs_choice$_DFF_P_", "u_engine.parser.start_differs_table$_DFF_P_", "u_engine.parser.start_seen$_DFF_P_",
    "u_engine.parser.table_rank[0]$_DFFE_PP_", "u_engine.parser.table_rank[1]$_DFFE_PP_", "u_engine.parser.table_rank[2]$_DFFE_PP_",
    "u_engine.parser.table_rank[3]$_DFFE_PP_", "u_engine.parser.table_rank[4]$_DFFE_PP_", "u_engine.parser.table_rank[5]$_DFFE_PP_",
    "u_engine.parser.table_rank[6]$_DFFE_PP_", "u_engine.parser.table_rank[7]$_DFFE_PP_", "u_engine.parser.table_rank[8]$_DFFE_PP_",
    "u_engine.parser.table_rank[9]$_DFFE_PP_", "u_engine.parser.table_rank[10]$_DFFE_PP_", "u_engine.parser.table_rank[11]$_DFFE_PP_",
    "u_engine.parser.third_claim$_DFF_P_",
    "eco14__122048_", "eco14__122050_", "eco14__122052_", "eco14__122054_", "eco14__122056_", "eco14__122058_",
    "eco14__122059_", "eco14__122060_", "eco14__122280_", "u_engine.parser.next_first_current$_DFF_P_", "u_engine.parser.next_first_current_match$_DFF_P_", "u_engine.parser.next_first_later_match$_DFF_P_",
    "u_engine.parser.next_first_older$_DFF_P_", "eco14__122047_", "eco14__122049_", "eco14__122051_", "eco14__122053_", "eco14__122055_",
    "eco14__122057_", "eco14__102789_", "eco14__107600_", "eco14_isolation_225", "eco14__102788_", "eco14__107601_",
    "eco14_isolation_217", "eco14__089395_", "eco14__122281_", "eco14__131711_", "eco14__129829_", "rebuffer344",
    "eco14__131740_", "eco14_isolation_219", "eco14_isolation_103", "eco14_isolation_220", "eco14_isolation_221", "eco14_isolation_224",
    "eco14_isolation_214", "eco14_isolation_162", "eco14__107598_", "eco14__088752_", "eco14__089394_", "eco14_isolation_104",
    "eco14_isolation_163", "eco14_isolation_164", "eco14__121460_", "eco14__089704_", "rebuffer259", "eco14__103245_",
    "eco14__103238_", "eco14__103240_", "eco14__130680_", "eco14__131739_", "rebuffer282", "rebuffer198",
    "rebuffer280", "rebuffer197", "eco14_isolation_108", "eco14_isolation_237", "eco14__108726_", "eco14__108727_",
    "eco14__106729_", "eco14_inverter__012830_", "eco14__089501_", "eco14__103236_", "eco14__103235_", "eco14__103237_",
    "eco14_inverter__012837_", "eco14__089518_", "eco14__103239_", "eco14__129828_", "eco14_inverter__044583_", "rebuffer228",
    "eco14__117115_", "eco14_isolation_213", "eco14_isolation_124", "eco14_isolation_239", "eco14__089883_", "eco14_isolation_115",
    "eco14_isolation_28", "eco14_isolation_242", "eco14_isolation_29", "eco14_isolation_27", "eco14_isolation_116", "eco14_isolation_30",
    "eco14_isolation_117", "eco14_isolation_14", "eco14__089517_", "eco14_inverter__012836_", "eco14_isolation_13", "eco14_isolation_126",
    "eco14__103229_", "rebuffer337", "eco14__129827_", "eco14__119110_", "eco14__103234_", "eco14_isolation_170",
    "eco14_inverter__012829_", "rebuffer135", "eco14__117114_", "eco14__089310_", "eco14__089309_", "eco14__103226_",
    "eco14__119107_", "eco14__117113_", "eco14__103225_", "eco14__103244_", "rebuffer297", "eco14__103228_",
    "eco14__103233_", "eco14__103231_", "eco14__103230_", "eco14__103224_", "eco14__103227_", "eco14_isolation_123",
    "eco14__089500_", "eco14__108732_", "eco14__089415_", "eco14_isolation_184", "eco14_isolation_245", "eco14__089284_",
    "eco14__089283_", "eco14__089417_", "eco14__119106_", "eco14__089419_", "eco14__089423_", "eco14__108729_",
    "eco14__089307_", "eco14__103243_", "eco14__089291_", "rebuffer134", "eco14__089287_", "eco14__103232_",
    "eco14__089301_", "eco14__089300_", "eco14__103223_", "eco14__089295_", "eco14__089294_", "eco14__089280_",
    "eco14__089298_", "eco14__089297_", "rebuffer141", "rebuffer145", "eco14_isolation_212", "rebuffer281",
    "eco14_inverter__012828_", "eco14_isolation_122", "eco14__088171_", "eco14_inverter__031210_", "eco14_isolation_133", "eco14_isolation_139",
    "eco14_isolation_259", "eco14__089416_", "eco14_isolation_140", "eco14_isolation_261", "eco14__104916_", "eco14_isolation_254",
    "rebuffer97", "eco14_isolation_137", "eco14__089418_", "eco14_isolation_229", "eco14_isolation_253", "eco14__089422_",
    "eco14_isolation_228", "eco14_isolation_136", "eco14__108728_", "eco14__089306_", "rebuffer294", "eco14_isolation_244",
    "eco14__089290_", "eco14__089286_", "eco14__089275_", "eco14_isolation_179", "eco14_isolation_246", "eco14__089304_",
    "rebuffer292", "eco14_isolation_249", "eco14__089279_", "eco14_isolation_227", "eco14_inverter__031224_", "eco14__089882_",
    "eco14__108731_", "eco14_isolation_196", "eco14_isolation_260", "eco14_isolation_128", "eco14_isolation_232", "rebuffer84",
    "eco14_isolation_231", "eco14_inverter__012897_", "rebuffer253", "rebuffer75", "eco14_isolation_251", "rebuffer71",
    "eco14_isolation_252", "eco14_isolation_250", "eco14_isolation_235", "eco14_isolation_183", "eco14_isolation_243", "eco14__089292_",
    "eco14_isolation_182", "eco14_isolation_216", "eco14_isolation_176", "eco14_isolation_248", "eco14__089274_", "eco14__089303_",
    "eco14__089293_", "eco14_inverter__031206_", "eco14_isolation_135", "eco14_isolation_178", "eco14__108730_", "rebuffer273",
    "eco14_isolation_255", "eco14_isolation_119", "eco14_isolation_240", "eco14_isolation_125", "eco14_isolation_181", "eco14_isolation_134",
    "eco14_isolation_180", "eco14_isolation_247", "eco14_inverter__031205_", "eco14_isolation_105", "eco14_isolation_241", "eco14_isolation_177",
    "eco14__108724_", "eco14__108725_", "eco14_isolation_175", "eco14_isolation_113", "eco14_inverter__012825_", "eco14__089880_",
    "rebuffer31", "eco14_isolation_121", "eco14_inverter__012826_", "eco14_isolation_114", "eco14__089881_",
]

# ECO GOALS
# Set from the plan line that the stage (eco/functional.tcl) prints before it places and routes,
# and from its record: 269 cells of the new cones, 124 isolation buffers, 6 slew buffers and one
# hold buffer of the repair, and revision bit 0, which sign-off counts as one tie cell added and
# one removed; 233 cells of the old cones removed, the four flops among them; no cell moved or
# resized. The plan changes the connections of 591 nets, and release 1.2 rerouted 2.07 nets for
# each net whose connections changed. Run 25 rerouted 1,950, above that goal (tb/pending).
[[goal]]
figure = "cells_added"
max = 401

[[goal]]
figure = "cells_removed"
max = 234

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1224

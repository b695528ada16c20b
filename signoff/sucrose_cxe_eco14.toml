include = "signoff/sucrose_cxe.limits.toml"
name = "sucrose_cxe-eco14"

# Release 1.4 is a functional ECO on the layout of release 1.3. make applies release 1.4's patches
# in eco/ after those of releases 1.2 and 1.3 to a copy of the RTL and the testbench, whose
# design.json names the patched files, and the synthesized netlist is that of the patched RTL.
design = "build/eco14/design.json"

# Run 18's second attempt failed only because the RTL reader timed out while another run shared
# the machine, so every tool's time-out is doubled.
patience = 2

[files]
synth = "build/eco14/synth/sucrose_cxe.v"
def = "build/eco14/flow/3_final.def"
gds = "build/eco14/flow/3_final.gds"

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
# Against release 1.3's final layout, which make rebuilds: no cell of it moves, and its clock
# trees, pins and outline stay. The ECO removes only the cells of release 1.3 that drove the
# changed logic alone, listed below from the ECO's record by eco/frozen_except.py. The fifteen new
# flops are new sinks of the clock trees, and the new spare flops are flops that no clock reaches.
[frozen]
start = "build/eco13/flow/4_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the cells of the old cones, which the new ones replace; the new flops, new sinks of the clock trees; and the new spare flops, which no clock reaches"
except = [
    "spare_*_dff2", "u_ahb_regs.done_toggle_seen$_DFF_P_", "u_ahb_regs.error_toggle_seen$_DFF_P_",
    "u_cfg_cdc.cfg_held[74]$_DFFE_PP_", "u_cfg_cdc.done_event$_SDFF_PP0_", "u_cfg_cdc.done_previous$_DFF_P_",
    "u_cfg_cdc.done_toggle$_SDFFE_PP0P_", "u_cfg_cdc.error_event$_SDFF_PP0_", "u_cfg_cdc.error_previous$_DFF_P_",
    "u_cfg_cdc.error_toggle$_SDFFE_PP0P_", "u_cfg_cdc.status_done_toggle$_DFFE_PP_", "u_cfg_cdc.status_error_toggle$_DFFE_PP_",
    "u_engine.parser.next_first_current$_DFF_P_", "u_engine.parser.next_first_current_match$_DFF_P_", "u_engine.parser.next_first_later_match$_DFF_P_",
    "u_engine.parser.next_first_older$_DFF_P_",
    "remap24675", "_137271_", "_119080_", "_130907_", "_131729_", "_130918_",
    "_130671_", "_122375_", "_122376_", "_122377_", "_122378_", "_122379_",
    "_122380_", "_122381_", "_122382_", "_132368_", "_139145_", "_139146_",
    "_134841_", "_133985_", "_134115_", "_128089_", "_128103_", "_127621_",
    "_127622_", "_128090_", "_127291_", "_127618_", "_127619_", "_128094_",
    "_126292_", "_126286_", "_126287_", "_126288_", "_134811_", "_122871_",
    "_122872_", "rebuffer15435", "rebuffer23908", "_132366_", "_134840_", "_127620_",
    "_128102_", "_115487_", "_126291_", "rebuffer15621", "rebuffer6662", "_114452_",
    "rebuffer13476", "_132128_", "_116828_", "_134839_", "_128101_", "_115486_",
    "_126290_", "_114453_", "_098881_", "_098882_", "_116827_", "rebuffer5353",
    "_134838_", "_128100_", "_115485_", "_126289_", "_098884_", "_098883_",
    "_116826_", "_116821_", "rebuffer5354", "_099707_", "_099108_", "rebuffer9852",
    "_097988_", "_099691_",
]

# ECO GOALS
# Set from the plan line that the stage (eco/functional.tcl) prints before it places and routes,
# and from its record: 366 cells of the new cones, 264 isolation buffers, 60 buffers of the
# setup repair, 584 spares, and the three revision bits, each of which sign-off counts as one tie
# cell added and one removed (release 1.3's goals say why); 74 cells of the old cones removed; no
# cell moved or resized. The plan changes the connections of 1,066 nets, and release 1.2
# rerouted 2.07 nets for each net whose connections changed.
[[goal]]
figure = "cells_added"
max = 1277

[[goal]]
figure = "cells_removed"
max = 77
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2207

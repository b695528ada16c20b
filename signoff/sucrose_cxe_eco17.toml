include = "signoff/sucrose_cxe.limits.toml"
name = "sucrose_cxe-eco17"

# Release 1.7 is a functional ECO on the layout of release 1.6. make applies release 1.7's patches
# in eco/ after those of releases 1.2 to 1.6 to a copy of the RTL and the testbench, whose
# design.json names the patched files, and the synthesized netlist is that of the patched RTL.
design = "build/eco17/design.json"

# Run 18's second attempt failed only because the RTL reader timed out while another run shared
# the machine, so every tool's time-out is doubled.
patience = 2

[files]
synth = "build/eco17/synth/sucrose_cxe.v"
def = "build/eco17/flow/3_final.def"
gds = "build/eco17/flow/3_final.gds"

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
# Against release 1.6's final layout, which make rebuilds: no cell of it moves, and its clock
# trees, pins and outline stay. The ECO removes the cells of release 1.6 that drove the changed
# logic alone, listed below from the ECO's record by eco/frozen_except.py after the new flop,
# which is a new sink of the core clock tree. One of them is a spare that release 1.3's metal ECO
# wired into the parser's error gating; the six other spares of that cone go back to their ties
# in place.
[frozen]
start = "build/eco16/flow/3_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the new flop, a new sink of the core clock tree, and the cells of the old cones, which the new ones replace"
except = [
    "u_engine.operation_control.start_conflict$_DFFE_PP_",
    "eco14__107421_", "spare_20_mux2", "eco14_isolation_233", "eco14_isolation_106", "_138890_", "_138883_",
    "_138882_", "_138419_", "rebuffer18542", "rebuffer18541", "_136854_", "_110431_",
    "_110430_",
]

# ECO GOALS
# Set from the plan line that the stage (eco/functional.tcl) prints before it places and routes,
# and from its record: 34 cells of the new cones with the one flop, 41 isolation buffers, one
# buffer of the slew repair and none of the setup repair, and revision bit 0, which sign-off
# counts as a tie cell added and one removed; 13 cells of the old cones removed; no cell moved or
# resized. The plan changes the connections of 131 nets, and the most that an earlier functional
# ECO rerouted for each net whose connections changed is release 1.5's 3.30 (run 25).
[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 433

include = "signoff/sucrose_cxe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sucrose_cxe.v"
def = "build/flow/14_final.def"
gds = "build/flow/14_final.gds"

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
input_ns = [0.0, 3.0]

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

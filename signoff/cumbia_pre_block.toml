# ----------------------------------------------------------------------
# cumbia_pre_block.toml
# Sign-off configuration of the block, release 1.3
# ----------------------------------------------------------------------

include = "signoff/cumbia_pre.limits.toml"
name    = "cumbia_pre_block"
design  = "block/design.json"

[files]
synth = "build/block/flow/1_synth.v"
odb   = "build/block/flow/6_final.odb"
gds   = "build/block/flow/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis, so the scan ports are rewired in the layout"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]",
    "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]",
    "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]", "res_data[64]", "res_data[65]",
    "res_data[66]", "res_data[67]", "res_data[68]", "res_data[69]", "res_data[70]", "res_data[71]",
    "res_data[72]", "res_data[73]", "res_data[74]", "res_data[75]", "res_data[76]", "res_data[77]",
    "res_data[78]", "res_data[79]", "res_data[89]",
]
reason = "result bits 79:48 carry only the tap fields of lanes 2 and 3, which read zero at LANES = 2, and bit 89 is unused in every beat kind"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# In shift the scan mux holds rst_n off the synchronizer, so the entry
# covers the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and enters only the two-stage reset synchronizer"

# ----------------------------------------------------------------------
# Port environment and budgets beyond the limits
# ----------------------------------------------------------------------

# The clock pin is driven by a leaf of the top's clock tree. The entry
# comes ahead of the general one, which it would otherwise only tighten.
[[timing.port]]
name    = ["clk"]
driver  = "BUFx8_ASAP7_75t_L"
load_ff = 4

# Every other port is driven by an LVT BUFx2 and loaded with 4 fF.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name     = ["acq_valid", "acq_data*"]
modes    = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name     = ["res_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.485]

[[timing.port]]
name      = ["pt_valid", "pt_data*"]
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["res_valid", "res_data*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]

# Scan ports take 30% of the period on each side in both modes.
[[timing.port]]
name      = ["scan_en", "scan_in*"]
input_pct = [0, 30]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 30]

# ----------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------

# The slack check passes at 0 ps, and the specification asks +6 ps of
# hold on every internal endpoint and input port.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

[[fault]]
name  = "abandon_late"
build = "make block-fault BLOCK_FAULT=block/faults/abandon_late.patch"
fails = "bench"

[[fault]]
name  = "clear_dropped"
build = "make block-fault BLOCK_FAULT=eco/faults/clear_dropped.patch"
fails = "bench"

[[fault]]
name  = "clear_restarts_lock"
build = "make block-fault BLOCK_FAULT=eco/faults/clear_restarts_lock.patch"
fails = "bench"

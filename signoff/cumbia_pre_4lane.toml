# ----------------------------------------------------------------------
# cumbia_pre_4lane.toml
# Sign-off configuration of the four-lane derivative
# ----------------------------------------------------------------------

include = "signoff/cumbia_pre_4lane.limits.toml"
design  = "four_lane/design.json"

[files]
synth = "build/four_lane/flow/1_synth.v"
odb   = "build/four_lane/flow/6_final.odb"
gds   = "build/four_lane/flow/6_final.gds"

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
names  = ["res_data[89]"]
reason = "bit 89 is unused in every beat kind"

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

# The outline, set from the first synthesis by the block's rule (core
# 195.102 x 156.060 um, die 200.502 x 160.380 um), is held from the RTL
# freeze on with a band of 1 um2, as the block's limits hold theirs.
[[goal]]
figure = "die_area_um2"
min    = 32156
max    = 32157

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

[[fault]]
name  = "lane3_tap_swapped"
build = "make four-fault FOUR_FAULT=four_lane/faults/lane3_tap_swapped.patch"
fails = "bench"

# ----------------------------------------------------------------------
# cumbia_pre.toml
# Sign-off configuration of the Cumbia-PRE block
# ----------------------------------------------------------------------

include = "signoff/cumbia_pre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
# Port environment and budgets beyond the limits
# ----------------------------------------------------------------------

# Every port is driven by an LVT BUFx2 and loaded with 4 fF.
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

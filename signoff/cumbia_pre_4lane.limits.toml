# ----------------------------------------------------------------------
# cumbia_pre_4lane.limits.toml
# Sign-off limits of the four-lane Cumbia-PRE
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name     = ["acq_valid", "acq_data*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name     = ["res_ready"]
modes    = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name      = ["pt_valid", "pt_data*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["res_valid", "res_data*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_transform_cycles"
max    = 5800

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# West-east to north-south 1.25 : 1. The die area joins at the
# four-lane design's RTL freeze, sized for 54% starting utilization.
[[goal]]
figure = "outline_ratio"
value  = "die_width_um / die_height_um"
min    = 1.248
max    = 1.253

# ----------------------------------------------------------------------
# reset.sdc
# Asynchronous reset input
# ----------------------------------------------------------------------

# The zero input delay only gives rst_n a clock, so that the bound below
# has a start point. It budgets nothing.
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous to clk and enters the two-stage synchronizer.
# Its path to the first stage is bounded to one period instead of timed
# against a clock edge, and it has no hold relation to clk.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

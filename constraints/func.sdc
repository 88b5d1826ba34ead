# ----------------------------------------------------------------------
# func.sdc
# Functional mode at 1.125 GHz
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

set clock_period 888.8
source $constraints_dir/clock.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source $constraints_dir/reset.sdc
source $constraints_dir/acquisition.sdc
source $constraints_dir/result_ready.sdc
source $constraints_dir/east_outputs.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/stall_broadcast.sdc

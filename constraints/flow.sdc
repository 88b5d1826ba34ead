# ----------------------------------------------------------------------
# flow.sdc
# Implementation constraints with scan enable left free
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

set clock_period 888.8
source $constraints_dir/clock.sdc

# scan_en has no case analysis here, so that the flow sees the shift
# paths and repairs their hold. Only the sign-off modes hold it.

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source $constraints_dir/reset.sdc
source $constraints_dir/acquisition.sdc
source $constraints_dir/result_ready.sdc
source $constraints_dir/east_outputs.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/stall_broadcast.sdc

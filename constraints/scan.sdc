# ----------------------------------------------------------------------
# scan.sdc
# Scan enable and scan chain ports
# ----------------------------------------------------------------------

# Scan ports take 30% of the period on each side. That is the shift
# budget, and in the other modes it keeps the ports timed.
set scan_budget [expr {0.3 * $clock_period}]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0            $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

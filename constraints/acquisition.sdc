# ----------------------------------------------------------------------
# acquisition.sdc
# West acquisition inputs from the deinterleaver
# ----------------------------------------------------------------------

set acquisition_ports [get_ports {acq_valid acq_data*}]
set_input_delay {*}$outside -max 355 $acquisition_ports
set_input_delay {*}$outside -min 0   $acquisition_ports

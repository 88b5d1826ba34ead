# ----------------------------------------------------------------------
# east_outputs.sdc
# Pass-through and result outputs on the east edge
# ----------------------------------------------------------------------

set pass_through_ports [get_ports {pt_valid pt_data*}]
set_output_delay {*}$outside -max 445 $pass_through_ports
set_output_delay {*}$outside -min 0   $pass_through_ports

set result_ports [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -max 400 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# ----------------------------------------------------------------------
# result_ready.sdc
# Result ready input from the packetizer
# ----------------------------------------------------------------------

set_input_delay {*}$outside -max 485 [get_ports res_ready]
set_input_delay {*}$outside -min 0   [get_ports res_ready]

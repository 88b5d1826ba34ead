# ----------------------------------------------------------------------
# environment.sdc
# Drive and load of every port
# ----------------------------------------------------------------------

# The sign-off run loads only the flavors that the netlist uses, LVT and
# SLVT, so the assumed BUFx2 driver is the LVT one and not the RVT one.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# The clock pin is driven by a leaf of the top's clock tree, taken as
# the strongest driver that sign-off admits. The top must drive clk at
# least this hard.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# environment.sdc
# Drive and load of every port
# ----------------------------------------------------------------------

# The sign-off run loads only the flavors that the netlist uses, LVT and
# SLVT, so the assumed BUFx2 driver is the LVT one and not the RVT one.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

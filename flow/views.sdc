# ----------------------------------------------------------------------
# views.sdc
# Clock and loads for the hand-off timing views
# ----------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, the
# clock port's too, so this set has none. The model writer sets port
# delays, loads and derates aside, so the model carries no OCV derate
# and the view check compares without one on either side. scan_en is
# left free, so that the model holds the worse of func and shift.
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_load 4 [all_outputs]

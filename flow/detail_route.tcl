# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and its DRC count
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads

read_db $out_dir/6_1_route.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The count stops falling after about eight passes. The router's
# default of 64 passes then runs on for most of an hour to no effect.
set drc_report $reports/6_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1

# ----------------------------------------------------------------------
# DRC count
# ----------------------------------------------------------------------

set markers [drc_markers $drc_report]
set summary [open $reports/6_2_route_drc_count.txt w]
puts $summary "Detailed route DRC markers: $markers"
close $summary
puts "detail_route.tcl: $markers DRC markers"

write_db $out_dir/6_2_route.odb

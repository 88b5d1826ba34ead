# ----------------------------------------------------------------------
# global_route.tcl
# Global routing, timing repair and antenna repair
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads

read_db $out_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops with an error on any
# overflow, which keeps an overflowing design out of detailed routing.
global_route \
    -congestion_report_file   $reports/6_1_congestion.rpt \
    -congestion_iterations    100 \
    -verbose

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

set_dont_use $place_dont_use
unset_dont_use $hold_cells
estimate_parasitics -global_routing
set before $reports/6_1_before_repair.rpt
report_wns -max -digits 1 >  $before
report_tns -max -digits 1 >> $before
report_wns -min -digits 1 >> $before
report_tns -min -digits 1 >> $before

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_timing.rpt
check_placement -verbose

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

set violations [check_antennas -report_file $reports/6_1_antenna.rpt]
if {$violations > 0} {
    repair_antennas -iterations $antenna_iterations
    check_antennas -report_file $reports/6_1_antenna_after.rpt
}
global_connect

# ----------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set timing $reports/6_1_route_timing.rpt
report_wns -max -digits 1 >  $timing
report_tns -max -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_guides $out_dir/6_1_route.guide
write_db $out_dir/6_1_route.odb

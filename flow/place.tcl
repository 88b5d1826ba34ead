# ----------------------------------------------------------------------
# place.tcl
# Global placement, electrical repair and legalization
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/4_1_scan.odb
read_corners
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# One tie cell for each load, placed with it
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# ABC buffers high-fanout nets as chains of buffer pairs, up to 450 ps on
# one select line, so they are removed and the nets buffered again below.
remove_buffers
global_connect

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The timing-driven passes only weight nets. Their trial repairs are not
# kept, because they buffered the 10,000-pin scan_en net as one chain.
# The CI gate places without them, which is eight times faster and
# leaves the constraints, macros and supply that it checks unchanged.
if {[info exists ::env(TIMING_DRIVEN)] && !$::env(TIMING_DRIVEN)} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# The pre-placement mode buffers by gain and builds trees. The default
# mode cut scan_en into a chain of more than 60 buffers.
repair_design -pre_placement

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Setup is worst at SS and hold at FF, so the summary over both corners
# gives the SS setup and FF hold figures.
set timing $reports/4_place_timing.rpt
report_wns -max -digits 1 >  $timing
report_tns -max -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -corner ss -path_delay max -path_group stall_broadcast -group_path_count 5 \
    -digits 1 >> $timing
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $out_dir/4_place.odb

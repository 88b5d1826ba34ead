# ----------------------------------------------------------------------
# repair.tcl
# Timing repair after the clock tree and scan stitching
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/5_2_scan.odb
read_corners
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Port delays count from the mean arrival at the registers, which only
# a built tree gives.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# ----------------------------------------------------------------------
# Scan wires
# ----------------------------------------------------------------------

# Chains that reach back to their west pins leave a few long wires.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_wns -max -digits 1 >  $reports/5_cts_before_repair.rpt
report_tns -max -digits 1 >> $reports/5_cts_before_repair.rpt
report_wns -min -digits 1 >> $reports/5_cts_before_repair.rpt
report_tns -min -digits 1 >> $reports/5_cts_before_repair.rpt

repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin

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
set timing $reports/5_cts_timing.rpt
report_wns -max -digits 1 >  $timing
report_tns -max -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_clock_skew -digits 1 >> $timing
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -corner ss -path_delay max -path_group stall_broadcast -group_path_count 5 \
    -digits 1 >> $timing
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $out_dir/5_cts.odb

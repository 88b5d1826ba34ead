# ----------------------------------------------------------------------
# finish.tcl
# Fill, supply connection and final views
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/6_3_clock.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# Fill and tap cells have no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/6_final.v

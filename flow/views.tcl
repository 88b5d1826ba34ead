# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing views of the final block
# ----------------------------------------------------------------------

source flow/settings.tcl
set source_dir $::env(VIEWS_SOURCE)
set views_dir  $::env(VIEWS_OUT)
set corner     $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

read_db $source_dir/6_final.odb

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$corner eq "abstract"} {
    # Whole layers are obstructed, because with shape obstructions a top's
    # router found no access point on clk behind the M4 and M5 trunk
    # (DRT-0073).
    write_abstract_lef -bloat_occupied_layers $views_dir/cumbia_pre.lef
    exit
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# With several corners in one session the model takes the slow corner's
# clock-to-output at the fast one too, so each corner has a session.
suppress_message STA 1212
suppress_message STA 1140
foreach file [kit_libs $corner $flavors] {
    read_liberty $file
}
read_liberty $macro_lib

read_spef $source_dir/6_final.spef
set ::clock_tree_built 1
read_sdc flow/views.sdc

write_timing_model -library_name cumbia_pre_$corner -cell_name cumbia_pre \
    $views_dir/cumbia_pre_$corner.lib

# ----------------------------------------------------------------------
# floorplan.tcl
# Frozen outline and core, with the synthesized area
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_corners
read_verilog $out_dir/1_synth.v
link_design $design_top

# ----------------------------------------------------------------------
# Area with scan twins
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^(DFFHQNx\d)_(\S+)$} [$master getName] -> flop suffix] && [dict exists $scan_swap $flop]} {
        set master [$db findMaster [dict get $scan_swap $flop]_$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------

# The core is the frozen one, and the die keeps its ratio because the
# side margins are the top and bottom ones times the same ratio. The
# size that this netlist alone would give is reported beside it.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_height [expr {round(sqrt($core_target / $aspect_ratio) / $row_height) * $row_height}]
set sized_width  [expr {round($sized_height * $aspect_ratio / $site_width) * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set margin_y    $core_margin
set margin_x    [expr {$core_margin * $aspect_ratio}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "%-24s %10.1f um2" "Cell area, scan flops" $cell_area]
puts $report [format "%-24s %10.1f um2" "Macro area" $macro_area]
puts $report [format "%-24s %10.3f x %.3f um" "Core, frozen" $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "Core sized for netlist" $sized_width $sized_height]
puts $report [format "%-24s %10.3f x %.3f um" "Die" $die_width $die_height]
puts $report [format "%-24s %10.2f %%" "Utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $out_dir/2_1_outline.odb

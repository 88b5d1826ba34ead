# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, macro clock pins and trunk rule
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/4_4_spares.odb
read_corners
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, and the tree runs on
# M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well
# before the lane registers. Their clock pins are taken off for the
# build and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $clock_sink_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts.tcl: [$inst getName] has no clock"
    }
    lappend macro_clocks [list $pin [$net getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -apply_ndr none \
    -dont_use_dummy_load \
    -sink_clustering_enable

# Clock nets below a net, through tree buffers and inverters but never
# through a clock gate, with their depth
proc tree_nets {net depth} {
    set nets [list [list $net $depth]]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $nets
}

# Clock gates have a CLK pin too, so a leaf is known by its flops, or by
# a macro once the macros have their leaf buffers.
proc drives_registers {net} {
    foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {[$term isInputSignal] && ([string match SDF* $master] || [[[$term getInst] getMaster] isBlock])} {
            return 1
        }
    }
    return 0
}

# Each macro takes a leaf buffer of its own, driven by the net that
# drives the nearest register leaf of its ungated tree, so that it sees
# the insertion delay of the lane registers beside it. Hung on the leaf
# itself, its clock pin slowed that leaf's registers by 30 ps at SS.
set report [open $reports/5_cts_macro_clocks.txt w]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $macro_clocks {
    lassign $entry pin root_name
    set root [$block findNet $root_name]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach item [tree_nets $root 0] {
        set net [lindex $item 0]
        if {![drives_registers $net]} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [$term getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no register leaf under $root_name"
    }
    set leaf_driver ""
    foreach term [$best getITerms] {
        if {[$term isOutputSignal]} { set leaf_driver [$term getInst] }
    }
    set parent ""
    foreach term [$leaf_driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set parent [$term getNet] }
    }
    if {$parent eq ""} {
        error "cts.tcl: leaf [$best getName] has no driven buffer"
    }
    set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} { $term connect $parent }
        if {[$term isOutputSignal]} { $term connect $net }
    }
    $pin connect $net
    # Beside the clock pin on the row grid; the repair stage legalizes.
    $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $site_height * $site_height}]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-48s %-32s %-32s %8.1f um" [[$pin getInst] getName] [$buffer getName] [$parent getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $report
global_connect

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# Every tree net above the leaves is trunk and takes double spacing on
# M5 and M6.
create_ndr -name clock_trunk -spacing $trunk_spacing
set clock_net [[[$block findBTerm clk] getNet] getName]
set trunk_count 0
foreach item [tree_nets [$block findNet $clock_net] 0] {
    set net [lindex $item 0]
    if {[drives_registers $net]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
}
puts "cts.tcl: clock_trunk rule on $trunk_count nets"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/5_1_tree_skew.rpt

write_db $out_dir/5_1_tree.odb

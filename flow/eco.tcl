# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on extracted parasitics
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads

read_db $out_dir/6_2_route.odb
read_corners $eco_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner $eco_corners {
    read_spef -corner $corner $out_dir/6_2_route.spef
}

proc report_slack {file} {
    global eco_corners
    set report [open $file w]
    foreach corner $eco_corners {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
        puts $report [format "%-3s setup %7.1f ps  hold %7.1f ps" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    }
    close $report
}
report_slack $reports/6_3_before_eco.rpt

# ----------------------------------------------------------------------
# Connections before the ECO
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc net_shape {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] \
            [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set shapes [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set shapes [$net getName] [net_shape $net]
}
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places  [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $eco_hold_margin

# The legalizer would undo the mirroring of every routed cell, so cells
# that the repair left alone are locked while it places the rest.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
# So do the nets of cells beside a new, resized or moved cell: their old
# wires can leave a pin of the new neighbour without an access point
# (DRT-1231), which stops the router.
proc touched_rows {halo} {
    global block masters places
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} continue
        set box [$inst getBBox]
        set first [expr {[$box yMin] / $row_height - 1}]
        set last  [expr {([$box yMax] - 1) / $row_height + 1}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend rows $row [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
    return $rows
}

proc nets_near {rows} {
    global block
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
            if {![dict exists $rows $row]} continue
            foreach span [dict get $rows $row] {
                if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

proc clear_wires {names} {
    global block
    set cleared 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} continue
    lappend changed $name
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours [nets_near [touched_rows [expr {4 * $site_width}]]]
set rerouted [llength [lsort -unique [concat $changed $neighbours]]]
clear_wires [concat $changed $neighbours]
puts "eco.tcl: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
global_connect

report_slack $reports/6_3_after_repair.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# A pin left without access point stops the router before it changes
# the database, so each retry clears the wires of a wider neighbourhood.
set drc_report $reports/6_3_eco_drc.rpt
foreach halo {16 64 256} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} error]} break
    if {$halo == 256 || ![string match "*DRT-1231*" $error]} {
        error $error
    }
    set cleared [clear_wires [nets_near [touched_rows [expr {$halo * $site_width}]]]]
    puts "eco.tcl: $cleared more wires cleared within $halo sites"
    incr rerouted $cleared
}

set markers [drc_markers $drc_report]
set summary [open $reports/6_3_eco_drc_count.txt w]
puts $summary "ECO nets routed again: $rerouted"
puts $summary "Detailed route DRC markers: $markers"
close $summary
puts "eco.tcl: $markers DRC markers"

write_db $out_dir/6_3_eco.odb

# ----------------------------------------------------------------------
# clock_leaves.tcl
# Clock leaf drivers moved to their registers
# ----------------------------------------------------------------------
#
# The tree can leave a leaf buffer far from the registers that it
# drives, and the router takes such leaves on M2 and M3. Each leaf net
# whose slowest register clock pin has more than leaf_slew of slew at TT
# in the extraction of the closure database gets its driver moved to
# the free site nearest the centroid of its registers, and the driver's
# input and output nets are routed again. The stage fails on any router
# marker or illegal placement.
#
# env: CLOCK_SPEF

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads
file mkdir $reports

read_db $out_dir/6_3_closure.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_corners tt
read_sdc constraints/flow.sdc
read_spef -corner tt $::env(CLOCK_SPEF)

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Slow leaves
# ----------------------------------------------------------------------

# The specification allows 60 ps of clock slew at TT. A BUFx12 leaf of
# 20 registers 34.9 um from their centroid, on 40 um of M3 and 21 um of
# M2, gave 70.7 ps (run route-13), against 35.2 ps on the next leaf.
set leaf_slew 55.0

proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        error "clock_leaves.tcl: [[$term getInst] getName]/[[$term getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_slew {term} {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
            lappend registers $term
        }
    }
    if {$driver eq "" || ![llength $registers]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set slew 0.0
    foreach term $registers {
        set slew [expr {max($slew, [pin_slew $term])}]
    }
    if {$slew > $leaf_slew} {
        lappend leaves [list $net $driver $registers $slew]
    }
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Occupied x intervals of each row, from every placed instance, halo and
# placement blockage. Rows are keyed by their bottom edge; macros split a
# row into several segments.
set segments [dict create]
set taken    [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list $row [$box xMin] [$box xMax]]
    dict set taken [$box yMin] {}
}
set row_bottoms [lsort -integer [dict keys $segments]]
set row_first   [lindex $row_bottoms 0]
set row_height  [expr {[lindex $row_bottoms 1] - $row_first}]

proc occupy {x0 y0 x1 y1} {
    global taken row_first row_height
    set first [expr {max(0, ($y0 - $row_first) / $row_height)}]
    set last  [expr {($y1 - $row_first - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set bottom [expr {$row_first + $index * $row_height}]
        if {[dict exists $taken $bottom]} {
            dict lappend taken $bottom [list $x0 $x1]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    occupy $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free site run nearest the target for a cell of the given width,
# as x, y and the row's orientation
proc free_spot {width target} {
    global segments taken
    lassign $target tx ty
    set best {}
    dict for {bottom list} $segments {
        set rise [expr {abs($bottom - $ty)}]
        if {$best ne "" && $rise >= [lindex $best 0]} continue
        set intervals [dict get $taken $bottom]
        foreach segment $list {
            lassign $segment row left right
            set pitch [[$row getSite] getWidth]
            set start [expr {min(max($tx - $width / 2, $left), $right - $width)}]
            set start [expr {$left + (($start - $left) / $pitch) * $pitch}]
            set found ""
            for {set step 0} {$found eq "" && $step < 4000} {incr step} {
                foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                    if {$candidate < $left || $candidate + $width > $right} continue
                    set clear 1
                    foreach interval $intervals {
                        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set found $candidate
                        break
                    }
                }
            }
            if {$found eq ""} continue
            set cost [expr {abs($found + $width / 2 - $tx) + $rise}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $found $bottom [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "clock_leaves.tcl: no free site near $target"
    }
    return [lrange $best 1 end]
}

# ----------------------------------------------------------------------
# Move and route
# ----------------------------------------------------------------------

set summary [open $reports/6_3_clock.txt w]
puts $summary "Clock leaves over $leaf_slew ps of slew at TT, generated by flow/clock_leaves.tcl"
puts $summary [format "%-52s %8s %9s %11s %11s %s" net "slew ps" registers "offset um" "after um" "driver at (um)"]

set changed {}
if {[llength $leaves]} {
    global_route -start_incremental
}
foreach leaf $leaves {
    lassign $leaf net driver registers slew
    set inst   [$driver getInst]
    set master [$inst getMaster]

    set sum_x 0
    set sum_y 0
    foreach term $registers {
        lassign [term_xy $term] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    set offset [distance [term_xy $driver] $centre]

    lassign [free_spot [$master getWidth] $centre] x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    occupy $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] || [$term isOutputSignal]} {
            lappend changed [$term getNet]
        }
    }
    puts $summary [format "%-52s %8.1f %9d %11.1f %11.1f (%.3f, %.3f)" [$net getName] $slew [llength $registers] \
        [expr {double($offset) / $dbu}] [expr {double([distance [term_xy $driver] $centre]) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

if {[llength $leaves]} {
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/6_3_clock_congestion.rpt
    set drc_report $reports/6_3_clock_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    set markers [drc_markers $drc_report]
    puts $summary "Detailed route DRC markers: $markers"
    if {$markers > 0} {
        close $summary
        error "clock_leaves.tcl: $markers DRC markers remain after routing"
    }
}
puts $summary "Leaf drivers moved: [llength $leaves]"
close $summary

check_placement -verbose
write_db $out_dir/6_3_clock.odb

# ----------------------------------------------------------------------
# pins.tcl
# Row cuts, tap cells and port pins
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $thread_count

read_db $out_dir/2_2_macros.odb

# ----------------------------------------------------------------------
# Rows and tap cells
# ----------------------------------------------------------------------

tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The middle band lies between the two macro rows, less their halos.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low    [expr {[$core yMin] / double($dbu)}]
set band_high   [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu) + $macro_halo)}]
    } else {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu) - $macro_halo)}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread pins evenly over one stretch of an edge, south to north, in the
# given order, alternating between the two pin layers.
proc place_edge {edge names low high} {
    global pin_layers die dbu
    set x [expr {$edge eq "west" ? 0.0 : [$die xMax] / double($dbu)}]
    set step [expr {($high - $low) / [llength $names]}]
    # Pins 84 nm deep meet the minimum area of M4 and M6.
    set sizes {M4 {0.084 0.024} M6 {0.084 0.032}}
    set index 0
    foreach name $names {
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        set y [expr {$low + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [dict get $sizes $layer] -force_to_die_boundary -placed_status
        incr index
    }
}

set core_low  [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]

# West edge: acquisition across the middle band, control and scan below
place_edge west [concat acq_valid [bus acq_data 44]] $band_low $band_high
place_edge west [concat [bus scan_in 8] [bus scan_out 8] scan_en rst_n clk] $core_low $band_low

# East edge: pass-through across the middle band, results above
place_edge east [concat pt_valid [bus pt_data 44]] $band_low $band_high
place_edge east [concat res_ready res_valid [bus res_data 96]] $band_high $core_high

# ----------------------------------------------------------------------
# Pin approach keep-outs
# ----------------------------------------------------------------------

# A top reaches each pin on its own layer from outside, or by a via onto
# it from the layer above or below. The block's routing is kept off
# both approaches to the keep-out depth: the tracks next to the pin on
# its own layer, and the pin's span on the layers on either side. The
# pin's own track stays open, so the block's net leaves the pin on its
# own layer and turns only beyond the keep-out.
set keepout [expr {round($pin_keepout_depth * $dbu)}]
set keepouts 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer  [$box getTechLayer]
            set pitch  [$layer getPitch]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set half   [expr {([$box yMax] - [$box yMin]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set x1 [$die xMin]
                set x2 [expr {[$die xMin] + $keepout}]
            } else {
                set x1 [expr {[$die xMax] - $keepout}]
                set x2 [$die xMax]
            }
            foreach side {-1 1} {
                set track [expr {$centre + $side * $pitch}]
                odb::dbObstruction_create $block $layer $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]
                incr keepouts
            }
            foreach neighbour [list [[$layer getLowerLayer] getLowerLayer] [[$layer getUpperLayer] getUpperLayer]] {
                odb::dbObstruction_create $block $neighbour \
                    $x1 [expr {$centre - $pitch - $half}] $x2 [expr {$centre + $pitch + $half}]
                incr keepouts
            }
        }
    }
}
puts "pins.tcl: $keepouts keep-out boxes, [format %.3f $pin_keepout_depth] um deep"

write_db $out_dir/2_floorplan.odb

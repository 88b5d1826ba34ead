# ----------------------------------------------------------------------
# views_physical.tcl
# Pin access, supply straps and supply pins of the views
# ----------------------------------------------------------------------

source flow/settings.tcl
set part         $::env(CHECK_PART)
set views_dir    $::env(VIEWS_OUT)
set check_dir    $::env(CHECK_DIR)
set_thread_count $::env(VIEWS_THREADS)

set abstract     $views_dir/$design_top.lef
set orientations $::env(CHECK_ORIENTATIONS)

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touch {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$part in $orientations} {

    # ------------------------------------------------------------------
    # Top with one instance
    # ------------------------------------------------------------------

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $abstract
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        error "views_physical.tcl: $abstract holds no BLOCK $design_top"
    }

    set wrapper $check_dir/top_$part.v
    set file [open $wrapper w]
    puts $file "module ${design_top}_top ();\n  $design_top u_block ();\nendmodule"
    close $file
    read_verilog $wrapper
    link_design ${design_top}_top

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst u_block]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # The margin is a multiple of every track pitch and of the site, so
    # that in R0 the block's tracks continue the top's.
    set margin 8.64
    initialize_floorplan -site $site_name \
        -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set_routing_layers -signal $signal_layers

    # ------------------------------------------------------------------
    # Placement on the top's tracks
    # ------------------------------------------------------------------

    # Mirrored, the kit's M4 and M6 track offsets cannot both meet the
    # top's tracks, so in MX only one of the two pin layers lies on track.
    # The instance is raised by the smallest step that puts most pins on
    # track, searched over the product of the pin layers' pitches.
    set origin [expr {round($margin * $dbu)}]
    $inst setOrient $part
    $inst setLocation $origin $origin
    set signal_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set name [[$iterm getMTerm] getName]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            dict lappend signal_pins $name [list [$layer getName] [corners $rect]]
        }
    }

    set tracks {}
    set period 1
    foreach layer [lsort -unique [lmap {name shapes} $signal_pins {lindex $shapes 0 0}]] {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set rows [$grid getGridY]
        foreach y $rows {
            dict set tracks $layer $y 1
        }
        set period [expr {$period * ([lindex $rows 1] - [lindex $rows 0])}]
    }
    set best_raise 0
    set best_count -1
    for {set raise 0} {$raise < $period} {incr raise} {
        set count 0
        dict for {name shapes} $signal_pins {
            lassign [lindex $shapes 0] layer rect
            set centre [expr {([lindex $rect 1] + [lindex $rect 3]) / 2 + $raise}]
            if {[dict exists $tracks $layer $centre]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best_raise $raise
        }
    }
    $inst setLocation $origin [expr {$origin + $best_raise}]
    $inst setPlacementStatus FIRM
    set inst_box [$inst getBBox]
    puts "views_physical.tcl: u_block $part at ([expr {[$inst_box xMin] / double($dbu)}], [expr {[$inst_box yMin] / double($dbu)}]) um,\
        $best_count of [dict size $signal_pins] signal pins on track"

    # ------------------------------------------------------------------
    # Obstructions over pins
    # ------------------------------------------------------------------

    # Neither the router's pin access nor the grid of an instance weighs
    # the block's own obstruction on a pin's layer against the pin, so an
    # obstruction that overlaps a pin is looked for on the abstract.
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    dict lappend pin_shapes [$layer getName] [list [$mterm getName] [corners $box]]
                }
            }
        }
    }
    set covered_shapes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $pin_shapes [$layer getName]]} continue
        set rect [corners $box]
        foreach shape [dict get $pin_shapes [$layer getName]] {
            if {[overlap $rect [lindex $shape 1]]} {
                dict set covered_shapes $shape [$layer getName]
            }
        }
    }
    set covered {}
    set covered_straps {VDD 0 VSS 0}
    dict for {shape layer} $covered_shapes {
        set name [lindex $shape 0]
        if {$name in {VDD VSS}} {
            dict incr covered_straps $name
        } else {
            dict set covered $name $layer
        }
    }

    # ------------------------------------------------------------------
    # Pin access
    # ------------------------------------------------------------------

    foreach name [dict keys $signal_pins] {
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $name] connect $net
    }

    # The router stops at the first pin without an access point, so that
    # pin is taken off its net and the search runs again.
    set unreached {}
    while {1} {
        utl::teeStringBegin
        set failed [catch {pin_access} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {No access point for u_block/(\S+) } $log -> name] || ![dict exists $signal_pins $name]} {
            error "views_physical.tcl: pin_access failed: $message"
        }
        if {$name in $unreached} {
            error "views_physical.tcl: pin_access keeps stopping at $name"
        }
        lappend unreached $name
        [$inst findITerm $name] disconnect
    }

    # A pin's shapes run up to its first via inside the block, where a top
    # reaches them only through the approach, so only access points within
    # the keep-out depth of the block's edge count. The router gives each
    # point in the instance's own frame, from its lower-left corner.
    set reach [expr {round($pin_keepout_depth * $dbu)}]
    set box_width  [$inst_box getDX]
    set box_height [$inst_box getDY]
    set points {}
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin eq "NULL" || ![$point hasAccess]} continue
        lassign [$point getPoint] x y
        if {$x < 0 || $x > $box_width || $y < 0 || $y > $box_height} {
            error "views_physical.tcl: access point ($x, $y) of [[$mpin getMTerm] getName] outside the instance"
        }
        if {min($x, $box_width - $x, $y, $box_height - $y) <= $reach} {
            dict incr points [[$mpin getMTerm] getName]
        }
    }
    set without {}
    dict for {name shapes} $signal_pins {
        if {![dict exists $points $name] || [dict exists $covered $name]} {
            lappend without $name
        }
    }

    # ------------------------------------------------------------------
    # Top power grid
    # ------------------------------------------------------------------

    # The top's grid for the instance is an M8 and M9 ring around it with
    # M9 straps across it that continue the block's straps at the same
    # width and pitch, so each lies on a block strap of its own net and
    # the ring joins them outside the block. A core grid would leave out
    # every strap over a fixed block.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    set straps {}
    foreach net {VDD VSS} {
        set iterm [$inst findITerm $net]
        if {$iterm eq "NULL"} {
            error "views_physical.tcl: the abstract has no $net pin"
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq $supply_pin_layer} {
                lappend straps [list $net [corners $rect]]
            }
        }
    }
    set straps [lsort -integer -index {1 0} $straps]
    if {[llength $straps] < 3} {
        error "views_physical.tcl: [llength $straps] supply straps on $supply_pin_layer"
    }
    lassign [lindex $straps 0] first_net first
    lassign [lindex $straps 1] second_net second
    lassign [lindex $straps 2] third_net third
    set strap_width [expr {([lindex $first 2] - [lindex $first 0]) / double($dbu)}]
    set strap_space [expr {([lindex $second 0] - [lindex $first 2]) / double($dbu)}]
    set strap_pitch [expr {([lindex $third 0] - [lindex $first 0]) / double($dbu)}]
    set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]

    # The grid places a strap's centre at the offset from the instance's
    # edge, not its left edge.
    set strap_offset [format %.4f [expr {([lindex $first 0] - [$inst_box xMin]) / double($dbu) + $strap_width / 2}]]

    define_pdn_grid -macro -name top -instances u_block -voltage_domains CORE -grid_over_boundary
    add_pdn_ring -grid top -layers [list M8 $supply_pin_layer] -widths $strap_width -spacings $strap_space \
        -core_offsets 1.0
    add_pdn_stripe -grid top -layer $supply_pin_layer -width $strap_width -spacing $strap_space \
        -pitch $strap_pitch -offset $strap_offset -starts_with $starts_with -extend_to_core_ring
    add_pdn_connect -grid top -layers [list M8 $supply_pin_layer]
    pdngen

    # Top shapes by net and layer, each via on both its metal layers
    set top_shapes {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach layer $layers {
                    dict lappend top_shapes $net/$layer [corners $sbox]
                }
            }
        }
    }

    set joined {VDD 0 VSS 0}
    set counted {VDD 0 VSS 0}
    set shorts {}
    foreach strap $straps {
        lassign $strap net rect
        dict incr counted $net
        if {![dict exists $top_shapes $net/$supply_pin_layer]} continue
        foreach shape [dict get $top_shapes $net/$supply_pin_layer] {
            if {[touch $shape $rect]} {
                dict incr joined $net
                break
            }
        }
    }
    foreach net {VDD VSS} {
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        foreach pin_shape [[$inst findITerm $other] getGeometries] {
            lassign $pin_shape layer rect
            set rect [corners $rect]
            set layer [$layer getName]
            if {![dict exists $top_shapes $net/$layer]} continue
            foreach shape [dict get $top_shapes $net/$layer] {
                if {[touch $shape $rect]} {
                    lappend shorts "$net on $layer touches $other pin at ([join [lmap value $rect {expr {$value / double($dbu)}}] {, }])"
                }
            }
        }
    }

    # ------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------

    set lines {}
    lappend lines [join [list pins [dict size $signal_pins]] \t]
    lappend lines [join [list access [expr {[dict size $signal_pins] - [llength $without]}]] \t]
    lappend lines [join [list without {*}$without] \t]
    lappend lines [join [list unreached {*}$unreached] \t]
    lappend lines [join [list covered {*}[dict keys $covered]] \t]
    lappend lines [join [list on_track $best_count] \t]
    foreach net {VDD VSS} {
        lappend lines [join [list $net [dict get $counted $net] [dict get $joined $net] \
            [dict get $covered_straps $net]] \t]
    }
    lappend lines [join [list shorts [llength $shorts]] \t]
    foreach line $shorts {
        puts "views_physical.tcl: $part $line"
    }
    lappend lines [join [list grid $strap_width $strap_space $strap_pitch $strap_offset $starts_with] \t]

    set file [open $check_dir/$part.tmp w]
    puts $file [join $lines \n]
    close $file
    file rename -force $check_dir/$part.tmp $check_dir/$part.txt
    puts [join $lines \n]
    exit
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

foreach name $::env(CHECK_FILES) {
    if {![file exists $views_dir/$name] || [file size $views_dir/$name] == 0} {
        fail "missing view $name"
    }
}
if {[catch {exec sh -c {cd "$1" && sha256sum --quiet --strict -c manifest.sha256} sh $views_dir 2>@1} message]} {
    fail "manifest: [string trim $message]"
}

# ----------------------------------------------------------------------
# Abstract outline and signal pins
# ----------------------------------------------------------------------

set outline_area ""
set lef_pins {}
if {[file exists $abstract]} {
    set file [open $abstract]
    set pin ""
    while {[gets $file line] >= 0} {
        set text [string trim $line]
        if {$text eq "OBS"} break
        if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $text -> lef_width lef_height]} {
            set outline_area [expr {$lef_width * $lef_height}]
        }
        regexp {^PIN (\S+)$} $text -> pin
        if {[regexp {^USE (SIGNAL|CLOCK) ;$} $text] && $pin ne ""} {
            lappend lef_pins $pin
        }
    }
    close $file
}
if {$outline_area eq "" || ![llength $lef_pins]} {
    fail "abstract: no SIZE or no signal pin read from $design_top.lef"
}

# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------

# Every signal pin of the abstract must be a pin group with both related
# supply pins, VDD and VSS must be pg_pin groups only, and the area must
# be the abstract's outline.
set liberty_rows {}
foreach name $::env(CHECK_LIBS) {
    set path $views_dir/$name
    if {![file exists $path]} {
        lappend liberty_rows [list $name - - - - - FAIL]
        fail "$name: missing"
        continue
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set stack {}
    set area ""
    set nominal ""
    set voltages {}
    set pg_pins {}
    set pins {}
    set problems {}
    foreach line $lines {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)\s*;} $line -> net value]} {
            dict set voltages $net $value
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group group_name]} {
            lappend stack [list $group $group_name]
            if {$group eq "pin"} {
                dict set pins $group_name {}
            } elseif {$group eq "pg_pin"} {
                dict set pg_pins $group_name {}
            }
        } elseif {[regexp {^\s*\}} $line]} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> attribute value]} {
            lassign [lindex $stack end] group group_name
            if {$group eq "cell" && $attribute eq "area"} {
                set area $value
            } elseif {$group eq "library" && $attribute eq "nom_voltage"} {
                set nominal $value
            } elseif {$group eq "pin" && $attribute in {related_power_pin related_ground_pin}} {
                dict set pins $group_name $attribute $value
            } elseif {$group eq "pg_pin" && $attribute in {pg_type voltage_name}} {
                dict set pg_pins $group_name $attribute $value
            }
        }
    }
    if {[llength $stack]} {
        lappend problems "groups not closed"
    }

    foreach {net type} {VDD primary_power VSS primary_ground} {
        if {![dict exists $pg_pins $net pg_type] || [dict get $pg_pins $net pg_type] ne $type
            || ![dict exists $pg_pins $net voltage_name] || [dict get $pg_pins $net voltage_name] ne $net} {
            lappend problems "no pg_pin $net with $type"
        }
        if {![dict exists $voltages $net]} {
            lappend problems "no voltage_map for $net"
        }
        if {$net eq "VDD" && [dict exists $voltages VDD]
            && (![string is double -strict $nominal] || $nominal != [dict get $voltages VDD])} {
            lappend problems "VDD at [dict get $voltages VDD] V, nom_voltage $nominal V"
        }
        if {[dict exists $pins $net]} {
            lappend problems "$net is a plain pin"
        }
    }
    set related 0
    set unrelated {}
    set absent {}
    foreach pin $lef_pins {
        if {![dict exists $pins $pin]} {
            lappend absent $pin
        } elseif {[dict exists $pins $pin related_power_pin] && [dict get $pins $pin related_power_pin] eq "VDD"
                  && [dict exists $pins $pin related_ground_pin] && [dict get $pins $pin related_ground_pin] eq "VSS"} {
            incr related
        } else {
            lappend unrelated $pin
        }
    }
    if {[llength $absent]} {
        lappend problems "no pin group for [llength $absent] signal pins, first [lindex $absent 0]"
    }
    if {[llength $unrelated]} {
        lappend problems "no related supply pins on [llength $unrelated] pins, first [lindex $unrelated 0]"
    }
    if {![string is double -strict $area] || $outline_area eq "" || abs($area - $outline_area) > 0.1} {
        lappend problems "area $area against the outline [format %.4f [expr {$outline_area eq "" ? 0 : $outline_area}]]"
    }

    # OpenSTA must read the view as the top will.
    if {[catch {read_liberty $path} message]} {
        lappend problems "OpenSTA: $message"
    }

    set vdd [expr {[dict exists $voltages VDD] ? [dict get $voltages VDD] : "-"}]
    set result [expr {[llength $problems] ? "FAIL" : "pass"}]
    lappend liberty_rows [list $name $area $vdd [dict size $pg_pins] [dict size $pins] $related $result]
    foreach problem $problems {
        fail "$name: $problem"
    }
}

# ----------------------------------------------------------------------
# Tops in each orientation
# ----------------------------------------------------------------------

set access_rows {}
set supply_rows {}
set grid_lines {}
foreach orientation $orientations {
    set path $check_dir/$orientation.txt
    if {![file exists $path]} {
        fail "$orientation: no result, the top session did not finish"
        continue
    }
    set result {}
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        dict set result [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    set keys {pins access without unreached covered on_track VDD VSS shorts grid}
    if {[lsort [dict keys $result]] ne [lsort $keys]} {
        fail "$orientation: result not read: [dict keys $result]"
        continue
    }
    set pins [dict get $result pins]
    set names {}
    foreach name [dict get $result without] {
        set reasons {}
        if {$name in [dict get $result covered]} {
            lappend reasons "obstruction over the pin"
        }
        if {$name in [dict get $result unreached]} {
            lappend reasons "DRT-0073"
        } elseif {![llength $reasons]} {
            lappend reasons "no access point within the keep-out"
        }
        lappend names "$name ([join $reasons {, }])"
    }
    lappend access_rows [list $orientation $pins [dict get $result access] [dict get $result on_track] \
        [expr {[llength $names] ? [join $names {, }] : "-"}]]
    if {$pins != [llength $lef_pins] || [dict get $result access] != $pins || [llength $names]} {
        fail "$orientation: [dict get $result access] of $pins signal pins with access"
    }
    foreach net {VDD VSS} {
        lassign [dict get $result $net] straps joined covered_straps
        lappend supply_rows [list $orientation $net $straps $joined $covered_straps]
        if {$straps == 0 || $joined != $straps} {
            fail "$orientation: $joined of $straps $net straps joined by the top's grid"
        }
        if {$covered_straps != 0} {
            fail "$orientation: $covered_straps of $straps $net straps under an obstruction"
        }
    }
    if {[dict get $result shorts] != 0} {
        fail "$orientation: [dict get $result shorts] top supply shapes touch a pin of the other net"
    }
    lassign [dict get $result grid] strap_width strap_space strap_pitch strap_offset starts_with
    lappend grid_lines "$orientation: top straps $strap_width um wide at $strap_pitch um pitch,\
        [string tolower $starts_with] first, centred [format %g $strap_offset] um from the block's west edge"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set format "%-11s %6s %12s %9s  %s"
puts [format $format orientation pins "with access" "on track" "without access"]
foreach row $access_rows {
    puts [format $format {*}$row]
}
puts ""
set format "%-11s %-4s %7s %7s %18s"
puts [format $format orientation net straps joined "under obstruction"]
foreach row $supply_rows {
    puts [format $format {*}$row]
}
puts [join $grid_lines \n]
puts ""
set format "%-25s %11s %6s %8s %5s %8s  %s"
puts [format $format view area VDD pg_pins pins related result]
foreach row $liberty_rows {
    puts [format $format {*}$row]
}
puts "outline of the abstract [format %.4f [expr {$outline_area eq "" ? 0 : $outline_area}]] um2"

if {$failures} {
    puts "VIEWS PHYSICAL FAIL"
    exit 1
}
puts "VIEWS PHYSICAL PASS"

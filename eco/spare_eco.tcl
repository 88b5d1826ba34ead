# ----------------------------------------------------------------------
# spare_eco.tcl
# Metal-only patch from spare cells on a routed database
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(ECO_FLOW)
set reports $out_dir/reports
set patch_list $::env(ECO_PATCH)
set_thread_count $route_threads
file mkdir $reports

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_eco.tcl: no instance $name"
    }
    return $inst
}

proc term_of {spec} {
    if {![regexp {^(.+)/([^/]+)$} $spec -> name pin]} {
        error "spare_eco.tcl: $spec is not INSTANCE/PIN"
    }
    set term [[inst_of $name] findITerm $pin]
    if {$term eq "NULL"} {
        error "spare_eco.tcl: $name has no pin $pin"
    }
    return $term
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "spare_eco.tcl: [$inst getName] has no output"
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Buffers that the tree and repair add or keep: plain and hold buffers
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Source of a pin's net, traced back through buffers
proc traced_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "[$net getName] (no driver)"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [term_name $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "spare_eco.tcl: buffer chain too long at [$net getName]"
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Spares and their tie nets carry dont_touch against repair. The flag is
# lifted only for the reconnection itself.
proc reconnect {term net} {
    set inst [$term getInst]
    set old [$term getNet]
    set flags [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $term disconnect
    $term connect $net
    lassign $flags inst_flag old_flag net_flag
    $inst setDoNotTouch $inst_flag
    $old setDoNotTouch $old_flag
    $net setDoNotTouch $net_flag
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [term_name $term]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

set base_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_pins [$net getName] [net_pins $net]
    }
}

# Spare report of the base, before any spare is used
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set new_nets [dict create]
set used [dict create]
set moved_loads 0

proc source_net {spec} {
    global new_nets block
    if {[dict exists $new_nets $spec]} {
        return [$block findNet $spec]
    }
    set term [term_of $spec]
    if {![$term isOutputSignal]} {
        error "spare_eco.tcl: source $spec is not an output"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "spare_eco.tcl: source $spec drives no net"
    }
    return $net
}

set file [open $patch_list]
set lines [split [read $file] "\n"]
close $file

foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            lassign $words - net_name spare_name
            set spare [inst_of $spare_name]
            if {![string match spare_* $spare_name] || [dict exists $used $spare_name]} {
                error "spare_eco.tcl: $spare_name is not an unused spare"
            }
            if {[$block findNet $net_name] ne "NULL"} {
                error "spare_eco.tcl: net $net_name exists already"
            }
            set output [output_term $spare]
            if {[$output getNet] ne "NULL"} {
                error "spare_eco.tcl: $spare_name already drives [[$output getNet] getName]"
            }
            set inputs {}
            foreach assignment [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $assignment -> pin source]} {
                    error "spare_eco.tcl: bad input $assignment"
                }
                set term [$spare findITerm $pin]
                if {$term eq "NULL" || ![$term isInputSignal]} {
                    error "spare_eco.tcl: $spare_name has no input $pin"
                }
                set tie [net_driver [$term getNet]]
                if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
                    error "spare_eco.tcl: $spare_name/$pin is not on a tie net"
                }
                reconnect $term [source_net $source]
                lappend inputs "$pin=$source"
            }
            foreach term [$spare getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set driver [net_driver [$term getNet]]
                    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                        error "spare_eco.tcl: $spare_name/[[$term getMTerm] getName] is left on the tie net"
                    }
                }
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            set flag [$spare isDoNotTouch]
            $spare setDoNotTouch 0
            $output connect $net
            $spare setDoNotTouch $flag
            dict set new_nets $net_name $spare_name
            dict set used $spare_name [list [[$spare getMaster] getName] $net_name $inputs]
        }
        load {
            lassign $words - spec net_name was driver_spec
            if {$was ne "was" || ![dict exists $new_nets $net_name]} {
                error "spare_eco.tcl: bad load line: $line"
            }
            set term [term_of $spec]
            set old [$term getNet]
            if {$old eq "NULL"} {
                error "spare_eco.tcl: $spec is not connected"
            }
            set traced [traced_driver $old]
            if {$traced ne $driver_spec} {
                error "spare_eco.tcl: $spec is driven by $traced, the list expects $driver_spec"
            }
            reconnect $term [$block findNet $net_name]
            incr moved_loads
        }
        default {
            error "spare_eco.tcl: unknown line: $line"
        }
    }
}
puts "spare_eco.tcl: [dict size $used] spares used, $moved_loads loads moved"

# ----------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------

set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend cell_changes "$name added"
        continue
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend cell_changes "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells] || [llength $cell_changes]} {
    error "spare_eco.tcl: cells differ from the base: [lrange $cell_changes 0 9]"
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Nets whose pins changed lose their wires: the new nets, the sources
# that gained a load, the nets that lost one, and the tie nets.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
    lappend changed $name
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

# Nets of the cells within a halo of each cell whose pins changed
proc nets_near {names halo} {
    global block
    set boxes {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                }
            }
            break
        }
    }
    return [dict keys $nets]
}

set touched_cells [dict keys $used]
foreach line $lines {
    if {[regexp {^\s*load\s+(\S+)/\S+} $line -> name]} {
        lappend touched_cells $name
    }
}
set touched_cells [lsort -unique $touched_cells]

set rerouted [clear_wires $changed]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "spare_eco.tcl: [llength $changed] nets with changed pins, $rerouted wires cleared"

# A pin left without access point stops the router before it changes the
# database, so each retry clears the nets of a wider neighbourhood.
set drc_report $reports/eco_drc.rpt
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours 0
foreach halo {0 16 64} {
    if {$halo > 0} {
        set cleared [clear_wires [nets_near $touched_cells [expr {$halo * $site_width}]]]
        puts "spare_eco.tcl: $cleared more wires cleared within $halo sites"
        incr neighbours $cleared
    }
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} error]} break
    if {$halo == 64 || ![string match "*DRT-1231*" $error]} {
        error $error
    }
}
set markers [drc_markers $drc_report]
for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
    puts "spare_eco.tcl: $markers DRC markers, routing again"
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    set markers [drc_markers $drc_report]
}
if {$markers > 0} {
    error "spare_eco.tcl: $markers DRC markers remain after routing"
}
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Spare report of the base, with the function of each used spare
set report [open $reports/4_4_spares.txt w]
puts $report "Generated by eco/spare_eco.tcl from the base database and [file tail $patch_list]"
puts $report ""
puts $report [format "%-32s %-24s %8s %8s  %s" Name Master "x um" "y um" Use]
foreach inst $spares {
    set name [$inst getName]
    lassign [dict get $base_cells $name] master location
    lassign $location x y
    set use unused
    if {[dict exists $used $name]} {
        set use "drives [lindex [dict get $used $name] 1] from [join [lindex [dict get $used $name] 2] { }]"
    }
    puts $report [format "%-32s %-24s %8.3f %8.3f  %s" $name $master [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $use]
}
close $report

set summary [open $reports/eco_patch.txt w]
puts $summary "Generated by eco/spare_eco.tcl from [file tail $patch_list]"
puts $summary ""
puts $summary "Spares used:             [dict size $used]"
puts $summary "Loads moved:             $moved_loads"
puts $summary "Nets with changed pins:  [llength $changed]"
puts $summary "Neighbour nets rerouted: $neighbours"
puts $summary "Cells added, removed, resized or moved: 0"
puts $summary "Detailed route DRC markers: $markers"
puts $summary ""
puts $summary "Nets with changed pins"
foreach name [lsort $changed] {
    puts $summary "  $name"
}
close $summary

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/6_final.v

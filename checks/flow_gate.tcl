# ----------------------------------------------------------------------
# flow_gate.tcl
# CI gate on constraints, macros and supply
# ----------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(CHECK_ODB)
read_corners

set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A name that matches nothing is only a warning in OpenSTA, so the read
# is captured and every such warning counts as a failure.
utl::redirectStringBegin
set sdc_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$sdc_failed} {
    lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[string match "*not found*" $line]} {
        lappend failures "sdc: $line"
    }
}

if {!$sdc_failed && ![check_setup -verbose]} {
    lappend failures "sdc: check_setup reports unconstrained endpoints, unclocked registers, loops or missing delays"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_origin}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    lappend failures "macros: none in the design"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macros: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macros: $name lies outside the core"
    }

    # Off grid: every pin of the macro must sit on an M4 track.
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        lappend failures "macros: $name is turned ($orient)"
        continue
    }
    set flipped [expr {$orient in {MX R180}}]
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$flipped} {
                    set center [expr {[[$inst getMaster] getHeight] - $center}]
                }
                if {([$box yMin] + $center - $m4_origin) % $m4_pitch != 0} {
                    lappend failures "macros: $name pin [$term getName] is off the M4 tracks"
                }
            }
        }
    }

    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros: $name overlaps [$other getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: check_placement fails ($message)"
}

# ----------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: check_power_grid on $net fails ($message)"
    }
}

set supply_nets {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
            lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on [dict get $supply_nets $type]"
        }
    }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
puts "flow gate: [expr {[llength $failures] ? "FAIL" : "PASS"}] ([llength $failures] failures)"
exit [expr {[llength $failures] ? 1 : 0}]

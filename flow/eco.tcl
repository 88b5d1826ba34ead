# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on extracted parasitics
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_common.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads

# The first round repairs the routed block, the second its extracted
# result, since routing the first round's cells again moves hold by a
# few ps (route-05 read +5.0 ps at FF after repair and +3.3 ps at
# sign-off).
set round $::env(ECO_ROUND)
set eco_input  [dict get {1 6_2_route 2 6_3_eco_1} $round]
set eco_output [dict get {1 6_3_eco_1 2 6_3_eco} $round]
set tag 6_3_$round

# Outputs of an earlier run of the round go first, since the route
# tries take a routed round's database as the sign that it is done.
foreach suffix {"" _groute _retry} {
    file delete $out_dir/$eco_output$suffix.odb
}

read_db $out_dir/$eco_input.odb
read_corners $eco_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner $eco_corners {
    read_spef -corner $corner $out_dir/$eco_input.spef
}

# ----------------------------------------------------------------------
# Port timing at each corner
# ----------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival.
# Sign-off picks that register in a session for each corner, and this
# session picks one for all corners, so each corner is timed again in
# a session of its own with the functional constraints. Shift mode has
# the same reference register and port paths at sign-off, but with the
# kit's clock-gate Liberty its scan enable stops the clock at the gates.
source flow/port_timing.tcl
file mkdir $out_dir/logs $reports
set sessions {}
foreach corner $eco_corners {
    set result $out_dir/logs/${tag}_port_$corner.txt
    set log    $out_dir/logs/${tag}_port_$corner.log
    file delete $result
    lappend sessions $corner $result $log [open |[list env \
        PORT_CORNER=$corner PORT_SDC=constraints/func.sdc PORT_RESULT=$result \
        PORT_ODB=$out_dir/$eco_input.odb PORT_SPEF=$out_dir/$eco_input.spef \
        [info nameofexecutable] -exit -no_init -threads 1 flow/port_reference.tcl \
        >& $log] w]
}
set signoff_view [dict create]
foreach {corner result log channel} $sessions {
    if {[catch {close $channel}]} {
        error "eco.tcl: the port session at $corner failed, see $log"
    }
    set file [open $result]
    dict set signoff_view $corner [read $file]
    close $file
}

proc eco_view {} {
    global eco_corners outside
    set view [dict create]
    foreach corner $eco_corners {
        dict set view $corner [port_slacks $corner]
        dict set view $corner reference [reference_arrival [lindex $outside 3] $corner]
    }
    return $view
}
set before [eco_view]

# Every port group moves by the largest amount by which this session
# reads it better than sign-off at any corner: the minimum delays down
# for hold, the maximum delays up for setup.
set shifts [dict create]
dict for {group entry} $port_groups {
    foreach check {setup hold} {
        set shift 0.0
        foreach corner $eco_corners {
            set own   [dict get $signoff_view $corner slacks $group $check]
            set value [dict get $before $corner $group $check]
            if {$own eq ""} continue
            if {$value eq ""} {
                error "eco.tcl: sign-off times $check of $group at $corner, this session does not"
            }
            set shift [expr {max($shift, $value - $own)}]
        }
        dict set shifts $group $check $shift
    }
}

# The delays as read come from the written constraints. Each is set
# again with the same clock edge and reference pin, since the helper
# refuses to replace a referenced input delay of another edge.
set sdc_file $out_dir/logs/${tag}_port_delays.sdc
write_sdc -no_timestamp $sdc_file
set sdc_channel [open $sdc_file]
set sdc_lines [split [read $sdc_channel] "\n"]
close $sdc_channel

set reference_name [sta::get_full_name [lindex $outside 3]]
set port_group [dict create]
dict for {group entry} $port_groups {
    foreach port [get_ports [lindex $entry 1]] {
        dict set port_group [get_full_name $port] [list $group $port]
    }
}
set moved 0
foreach line $sdc_lines {
    if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{(.+)\}\]$} $line -> direction value options port]} continue
    if {[string first "-reference_pin \[get_pins \{$reference_name\}\]" $options] < 0
        || [string first -clock_fall $options] >= 0} {
        error "eco.tcl: the delay of $port is not set against $reference_name: $line"
    }
    lassign [dict get $port_group $port] group object
    regsub -all {\[get_\w+ \{[^\}]*\}\]} $options {} flags
    set edges {}
    foreach edge {-rise -fall} {
        if {$edge in $flags} {
            lappend edges $edge
        }
    }
    foreach {side check sign} {-min hold -1 -max setup 1} {
        if {$side ni $flags && ("-min" in $flags || "-max" in $flags)} continue
        set shift [dict get $shifts $group $check]
        if {$shift == 0} continue
        set_${direction}_delay {*}$outside $side {*}$edges [expr {$value + $sign * $shift}] $object
        incr moved
    }
}
puts "eco.tcl: $moved port delays moved"
set after [eco_view]

# Port report
set report [open $reports/${tag}_port_slack.txt w]
puts $report "Worst port slack (ps) in func, generated by flow/eco.tcl: a session for each"
puts $report "corner as at sign-off, against this session before and after its port delays"
puts $report "moved, and the reference pin and mean clock arrival (ps) of each."
puts $report ""
puts $report [format "%-6s %-8s %-48s %9s %9s" corner session "reference pin" arrival mean]
foreach corner $eco_corners {
    set session [dict get $signoff_view $corner]
    puts $report [format "%-6s %-8s %-48s %9.1f %9.1f" $corner own \
        [dict get $session reference] [dict get $session arrival] [dict get $session mean]]
    puts $report [format "%-6s %-8s %-48s %9.1f %9.1f" $corner ECO $reference_name \
        {*}[dict get $after $corner reference]]
}
puts $report ""
puts $report [format "%-6s %-13s %-6s %9s %9s %9s %7s" corner group check own ECO "ECO moved" shift]
set failures {}
foreach corner $eco_corners {
    dict for {group entry} $port_groups {
        foreach check {setup hold} {
            set values {}
            foreach view [list [dict get $signoff_view $corner slacks] \
                              [dict get $before $corner] [dict get $after $corner]] {
                lappend values [dict get $view $group $check]
            }
            puts $report [format "%-6s %-13s %-6s %9s %9s %9s %7.1f" $corner $group $check \
                {*}[lmap value $values {expr {$value eq "" ? "-" : [format %.1f $value]}}] \
                [dict get $shifts $group $check]]
            lassign $values own unmoved value
            if {$own ne "" && ($value eq "" || $value - $own > 0.5)} {
                lappend failures "$group $check at $corner"
            }
        }
    }
}
close $report

# No port group may read better here than at sign-off.
if {[llength $failures]} {
    error "eco.tcl: port timing reads better than at sign-off ($reports/${tag}_port_slack.txt): [join $failures {, }]"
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
report_slack $reports/${tag}_before_eco.rpt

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

# A product may repair slew first. At four lanes a scan-enable leaf that
# the clock-gate split had stretched over a lane reached 325 ps at 11
# gates against the 320 ps limit (run four-route-02).
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
}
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
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
global_connect

report_slack $reports/${tag}_after_repair.rpt

# Endpoints that the repair left under the block's hold target
set short [open $reports/${tag}_hold_short.txt w]
foreach corner $eco_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                     -group_path_count 1000 -endpoint_path_count 1] {
        puts $short [format "%-3s %7.1f ps  %s" $corner [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    }
}
close $short

# A round that changed nothing leaves the routing as it is.
if {![llength $changed]} {
    puts "eco.tcl: round $round changed no net"
    set summary [open $reports/${tag}_eco_drc_count.txt w]
    puts $summary "ECO nets routed again: 0"
    puts $summary "Detailed route DRC markers: 0 (not routed)"
    close $summary
    write_db $out_dir/$eco_output.odb
    exit
}

# ----------------------------------------------------------------------
# Hand-over to the detailed route
# ----------------------------------------------------------------------

# The round is routed by flow/eco_route.tcl, in a process of its own for
# each try, since a router call stopped by a pin without access point
# leaves its markers in the session. It gets the database after global
# routing, the count of nets routed again so far, and the nets beside
# the new, resized or moved cells at each retry's halo.
foreach halo $eco_retry_halos {
    set file [open $out_dir/${eco_output}_near_$halo.txt w]
    puts $file [join [lsort [nets_near [touched_rows [expr {$halo * $site_width}]]]] "\n"]
    close $file
}
set file [open $out_dir/${eco_output}_rerouted.txt w]
puts $file $rerouted
close $file
write_db $out_dir/${eco_output}_groute.odb

# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed route of an ECO round, one try a process
# ----------------------------------------------------------------------
#
# A pin left without access point (DRT-1231) stops the router, and the
# markers of the stopped call stay in the session: every later call in
# it reports them again, whatever it routes. In run release-21 the
# derivative's first round stopped with 698 markers, and the same 698,
# on the same nets and at the same places, came back from three more
# calls in that session, the last after the wires of all 82,799 signal
# nets had been cleared. So each try runs in a process of its own.
#
# flow/eco.tcl writes the round after global routing, the count of nets
# routed again and the nets near the round's new, resized or moved cells
# at each retry's halo. A try that stops on a pin without access point
# clears the wires of the next halo's nets, writes the database for the
# next try and ends; make runs one try more than there are halos. A try
# that finds the round routed ends at once. The round fails on any
# marker left.
#
# env: ECO_ROUND, ECO_TRY (1 for the first try)

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/eco_common.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads

set round $::env(ECO_ROUND)
set try   $::env(ECO_TRY)
set eco_output [dict get {1 6_3_eco_1 2 6_3_eco} $round]
set tag 6_3_$round

if {[file exists $out_dir/$eco_output.odb]} {
    puts "eco_route.tcl: round $round is routed"
    exit
}
if {$try < 1 || $try > [llength $eco_retry_halos] + 1} {
    error "eco_route.tcl: try $try of round $round, with [llength $eco_retry_halos] retries"
}

read_db $out_dir/$eco_output[expr {$try == 1 ? "_groute" : "_retry"}].odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set block [ord::get_db_block]

proc read_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] "\n"] ""]
    close $file
    return $lines
}

set rerouted [lindex [read_lines $out_dir/${eco_output}_rerouted.txt] 0]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_report $reports/${tag}_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} error]} {
    if {$try > [llength $eco_retry_halos] || ![string match "*DRT-1231*" $error]} {
        error $error
    }
    set halo [lindex $eco_retry_halos [expr {$try - 1}]]
    set cleared [clear_wires [read_lines $out_dir/${eco_output}_near_$halo.txt]]
    incr rerouted $cleared
    puts "eco_route.tcl: $cleared more wires cleared within $halo sites, for try [expr {$try + 1}]"
    set file [open $out_dir/${eco_output}_rerouted.txt w]
    puts $file $rerouted
    close $file
    write_db $out_dir/${eco_output}_retry.odb
    exit
}

# The router stops at its iteration limit with markers left, which a
# later call clears from the routed state. In route-04 the ECO rerouted
# 3,900 nets and left 98 markers, and one more call left none (334 s).
# A product that sets eco_clear_markers clears, in the second pass, the
# wires of the nets that the markers name, and in a third every signal
# wire, and routes the block on its guides. (The 142 markers that stayed
# through 26 iterations in run four-route-01, for which these passes
# were written, came after a call stopped on a pin without access point:
# the stopped call's own, as release-21 showed.)
proc marker_nets {report} {
    global block
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names $name
            }
        }
    }
    close $file
    return [lsort -unique $names]
}

set clear_markers [expr {[info exists eco_clear_markers] && $eco_clear_markers}]
set markers [drc_markers $drc_report]
for {set pass 1} {$markers > 0 && $pass <= ($clear_markers ? 3 : 2)} {incr pass} {
    if {$pass == 1 || !$clear_markers} {
        puts "eco_route.tcl: $markers DRC markers, routing again"
    } else {
        if {$pass == 2} {
            set names [marker_nets $drc_report]
        } else {
            set names {}
            foreach net [$block getNets] {
                if {![$net isSpecial]} {
                    lappend names [$net getName]
                }
            }
        }
        set cleared [clear_wires $names]
        incr rerouted $cleared
        puts "eco_route.tcl: $markers DRC markers, $cleared nets cleared and routed again"
    }
    detailed_route -output_drc $drc_report -droute_end_iter [expr {$pass == 3 ? 64 : 20}] -verbose 1
    set markers [drc_markers $drc_report]
}
if {$markers > 0} {
    error "eco_route.tcl: $markers DRC markers remain after routing"
}
set summary [open $reports/${tag}_eco_drc_count.txt w]
puts $summary "ECO nets routed again: $rerouted"
puts $summary "Detailed route DRC markers: $markers"
puts $summary "Route tries: $try"
close $summary
puts "eco_route.tcl: $markers DRC markers in try $try"

write_db $out_dir/$eco_output.odb

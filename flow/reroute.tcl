# ----------------------------------------------------------------------
# reroute.tcl
# Listed nets routed again above M1
# ----------------------------------------------------------------------
#
# The nets that flow/pin_tab_wires.py lists cross a sideways M1 tab of
# their own pin. Their wires are cleared and routed again with M1 left
# out of the signal layers, so that no pin's V0 gets M1 wider than the
# cut across a wire. The stage fails on any router marker.
#
# env: REROUTE_INPUT, REROUTE_NETS, REROUTE_OUTPUT, REROUTE_TAG

source flow/settings.tcl
source flow/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
set_thread_count $route_threads
file mkdir $reports

read_db $::env(REROUTE_INPUT)
set block [ord::get_db_block]

set file [open $::env(REROUTE_NETS)]
set names [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]
close $file

set top_layer [lindex [split $route_signal_layers -] end]
set_routing_layers -signal M2-$top_layer -clock $route_clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set tag $::env(REROUTE_TAG)
set summary [open $reports/${tag}_count.txt w]
puts $summary "Nets routed again above M1: [llength $names]"
if {[llength $names]} {
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute.tcl: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
    set drc_report $reports/${tag}_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    set markers [drc_markers $drc_report]
    puts $summary "Detailed route DRC markers: $markers"
    if {$markers > 0} {
        close $summary
        error "reroute.tcl: $markers DRC markers remain after routing"
    }
}
close $summary
write_db $::env(REROUTE_OUTPUT)

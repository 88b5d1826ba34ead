# ----------------------------------------------------------------------
# port_timing.tcl
# Port groups, their worst slack and the reference arrival
# ----------------------------------------------------------------------

# Groups as the constraints budget them
set port_groups {
    acquisition  {input  {acq_valid acq_data*}}
    result_ready {input  {res_ready}}
    scan_input   {input  {scan_en scan_in*}}
    reset        {input  {rst_n}}
    pass_through {output {pt_valid pt_data*}}
    result       {output {res_valid res_data*}}
    scan_output  {output {scan_out*}}
}

# Worst setup and hold slack (ps) of each group at one corner, empty
# where the corner times no path of the group
proc port_slacks {corner} {
    global port_groups
    set slacks {}
    dict for {group entry} $port_groups {
        lassign $entry direction patterns
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths $side [get_ports $patterns] -path_delay $delay \
                             -scenes $corner -group_path_count 1 -sort_by_slack] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks $group $check $worst
        }
    }
    return $slacks
}

# Arrival (ps) of the port delays' reference pin and the mean arrival
# of the registers, as the constraints' helper measures both
proc reference_arrival {pin corner} {
    set mean [mean_clock_arrival clk $corner]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
        error "port_timing.tcl: no arrival of clk at [sta::get_full_name $pin] at $corner"
    }
    return [list [sta::time_sta_ui [dict get $arrivals clk $corner]] $mean]
}

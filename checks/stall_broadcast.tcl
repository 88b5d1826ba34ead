# ----------------------------------------------------------------------
# stall_broadcast.tcl
# Setup and hold of the stall_broadcast path group
# ----------------------------------------------------------------------

source flow/settings.tcl

set corner     $::env(REPORT_CORNER)
set report_dir $::env(REPORT_DIR)
set odb_file   $::env(REPORT_ODB)
set spef_file  $::env(REPORT_SPEF)
file mkdir $report_dir

foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
        puts "STALL_BROADCAST ERROR: $file is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Design, parasitics and functional constraints
# ----------------------------------------------------------------------

# Liberty groups that the kit's files repeat or misplace
suppress_message STA 1212
suppress_message STA 1140
foreach file [kit_libs $corner $flavors] {
    read_liberty $file
}
read_liberty $macro_lib

read_db $odb_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set group    stall_broadcast
set fields   {slew capacitance fanout input_pin net}
set summary  {}
set failed   0

# Worst path, endpoint count and misses of one path per endpoint
proc endpoint_summary {ends} {
    set failing 0
    foreach end $ends {
        if {[get_property $end slack] < 0} {
            incr failing
        }
    }
    set worst [lindex $ends 0]
    return [list $worst [get_property $worst slack] [llength $ends] $failing]
}

foreach {check delay} {setup max hold min} {
    set report_file $report_dir/stall_broadcast_${corner}_$check.rpt

    # One path per endpoint gives the endpoint count and the misses.
    set ends [find_timing_paths -path_group $group -path_delay $delay -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "STALL_BROADCAST ERROR: no $check path in group $group at $corner"
        set failed 1
        continue
    }
    lassign [endpoint_summary $ends] worst slack count failing
    set line [format "%s %s %-5s worst %+7.1f ps, %5d endpoints, %4d failing, from %s to %s" \
                  $group $corner $check $slack $count $failing \
                  [get_full_name [get_property $worst startpoint]] \
                  [get_full_name [get_property $worst endpoint]]]
    lappend summary $line

    set out [open $report_file w]
    puts $out "Path group $group, mode func, corner $corner, $check"
    puts $out "Database   $odb_file"
    puts $out "Parasitics $spef_file"
    puts $out $line
    puts $out ""
    close $out
    report_checks -path_group $group -path_delay $delay -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $report_file
    report_checks -path_group $group -path_delay $delay -group_path_count 10 \
        -endpoint_path_count 1 -format summary >> $report_file
    report_checks -path_group $group -path_delay $delay -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report_file
}

# ----------------------------------------------------------------------
# Freeze paths
# ----------------------------------------------------------------------

# The freezes are judged by the paths that start at their registers,
# since the group's worst path lies inside a lane's butterfly.
set freeze_registers {u_result.ready_freeze_reg u_acquisition.gap_freeze_n_reg}
foreach register $freeze_registers {
    set cells [get_cells -quiet $register]
    if {![llength $cells]} {
        puts "STALL_BROADCAST ERROR: no freeze register $register"
        set failed 1
        continue
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $cells -path_delay $delay -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "STALL_BROADCAST ERROR: no $check path from $register at $corner"
            set failed 1
            continue
        }
        lassign [endpoint_summary $ends] worst slack count failing
        lappend summary [format "freeze %s %s %-5s worst %+7.1f ps, %5d endpoints, %4d failing, to %s" \
                             $register $corner $check $slack $count $failing \
                             [get_full_name [get_property $worst endpoint]]]
        set report_file $report_dir/freeze_${corner}_$check.rpt
        set out [open $report_file [expr {[file exists $report_file] && $register ne [lindex $freeze_registers 0] ? "a" : "w"}]]
        puts $out "Paths from $register, mode func, corner $corner, $check"
        close $out
        report_checks -from $cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields $fields -digits 1 >> $report_file
    }
}

# ----------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------

# Farthest endpoint of the freezes, and of the broadcast from the
# sequencer to each lane's copy, in cell origins (um)
proc inst_distance {path} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lappend points {*}[$inst getLocation]
    }
    lassign $points x1 y1 x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

set reaches [list ready_freeze [get_cells u_result.ready_freeze_reg] \
                  gap_freeze [get_cells u_acquisition.gap_freeze_n_reg] \
                  broadcast [get_cells -quiet u_sequencer.bcast_*]]
foreach {name cells} $reaches {
    if {![llength $cells]} {
        puts "STALL_BROADCAST ERROR: no registers for the $name distance"
        set failed 1
        continue
    }
    set ends [find_timing_paths -from $cells -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set farthest {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set lane [expr {[regexp {g_lane\[(\d+)\]} $endpoint -> number] ? "lane $number" : "shared"}]
        if {$name eq "broadcast" && $lane eq "shared"} continue
        set distance [inst_distance $end]
        if {![dict exists $farthest $lane] || $distance > [lindex [dict get $farthest $lane] 0]} {
            dict set farthest $lane [list $distance $endpoint [get_property $end slack]]
        }
    }
    foreach lane [lsort [dict keys $farthest]] {
        lassign [dict get $farthest $lane] distance endpoint slack
        lappend summary [format "distance %s %s %-6s farthest %6.1f um, slack %+7.1f ps, to %s" \
                             $name $corner $lane $distance $slack $endpoint]
    }
}

set out [open $report_dir/stall_broadcast_$corner.txt w]
foreach line $summary {
    puts $line
    puts $out $line
}
close $out
exit $failed

# ----------------------------------------------------------------------
# views_check.tcl
# Hand-off views and constraints against flat timing
# ----------------------------------------------------------------------

set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_OUT)
set check_dir $::env(CHECK_DIR)

# Port groups as the constraints budget them
set port_groups {
    acquisition  {acq_valid acq_data*}
    result_ready {res_ready}
    reset        {rst_n}
    scan_enable  {scan_en}
    scan_input   {scan_in*}
    pass_through {pt_valid pt_data*}
    result       {res_valid res_data*}
    scan_output  {scan_out*}
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# The views are compared with the flat block under the views' own
# constraints, port by port. The hand-off SDC of each mode is compared
# with the sign-off run's own figures, path by path, on every port path
# that the sign-off lists. A row fails where a slack differs by more than
# the tolerance, or where only one side times it.
if {$side eq "compare"} {
    set tolerance $::env(CHECK_TOLERANCE)

    proc read_lines {path} {
        if {![file exists $path]} {
            return {}
        }
        set file [open $path]
        set lines [lmap line [split [string trim [read $file]] \n] {split $line \t}]
        close $file
        return $lines
    }

    proc read_table {path} {
        set rows {}
        foreach fields [read_lines $path] {
            lassign $fields group port setup hold
            dict set rows $port [list $group $setup $hold]
        }
        return $rows
    }

    proc worst {values} {
        set values [lsearch -all -inline -not -exact $values ""]
        if {![llength $values]} {
            return -
        }
        return [format %.2f [tcl::mathfunc::min {*}$values]]
    }

    proc read_paths {path} {
        set rows {}
        foreach fields [read_lines $path] {
            lassign $fields group port check signoff handoff
            dict lappend rows $group,$check [list $signoff $handoff]
        }
        return $rows
    }

    set pairs {}
    foreach one $corner {
        lappend pairs [list $one view/flat view_$one flat_$one]
    }

    set format "%-6s %-10s %-13s %-6s %9s %9s %8s %6s  %s"
    set lines [list [format $format corner compared group check reference tested "max diff" count result]]
    set failures 0
    foreach pair $pairs {
        lassign $pair one label tested reference
        set tested_rows    [read_table $check_dir/$tested.tsv]
        set reference_rows [read_table $check_dir/$reference.tsv]
        if {![dict size $tested_rows] || ![dict size $reference_rows]} {
            lappend lines "$one $label: no table of $tested or $reference"
            incr failures
            continue
        }
        dict for {group patterns} $port_groups {
            foreach {check column} {setup 1 hold 2} {
                set reference_values {}
                set tested_values {}
                set largest 0.0
                set ports 0
                set result pass
                dict for {port row} $reference_rows {
                    if {[lindex $row 0] ne $group} continue
                    incr ports
                    set reference_value [lindex $row $column]
                    set tested_value ""
                    if {[dict exists $tested_rows $port]} {
                        set tested_value [lindex [dict get $tested_rows $port] $column]
                    }
                    lappend reference_values $reference_value
                    lappend tested_values $tested_value
                    if {($reference_value eq "") != ($tested_value eq "")} {
                        set result FAIL
                    } elseif {$reference_value ne ""} {
                        set difference [expr {abs($tested_value - $reference_value)}]
                        set largest [expr {max($largest, $difference)}]
                        if {$difference > $tolerance} {
                            set result FAIL
                        }
                    }
                }
                if {!$ports} {
                    set result FAIL
                } elseif {[worst $reference_values] eq "-" && [worst $tested_values] eq "-" && $result eq "pass"} {
                    set result "not timed"
                }
                if {$result eq "FAIL"} {
                    incr failures
                }
                lappend lines [format $format $one $label $group $check [worst $reference_values] \
                    [worst $tested_values] [format %.2f $largest] $ports $result]
            }
        }
    }
    foreach one $corner {
        foreach mode $::env(CHECK_MODES) {
            set label $mode/sdc
            set paths [read_paths $check_dir/handoff_${mode}_$one.tsv]
            if {![dict size $paths]} {
                lappend lines "$one $label: no table of handoff_${mode}_$one"
                incr failures
                continue
            }
            dict for {group patterns} $port_groups {
                foreach check {setup hold} {
                    set rows [expr {[dict exists $paths $group,$check] ? [dict get $paths $group,$check] : {}}]
                    set largest 0.0
                    set result [expr {[llength $rows] ? "pass" : "not timed"}]
                    foreach row $rows {
                        lassign $row reference tested
                        if {$tested eq ""} {
                            set result FAIL
                            continue
                        }
                        set difference [expr {abs($tested - $reference)}]
                        set largest [expr {max($largest, $difference)}]
                        if {$difference > $tolerance} {
                            set result FAIL
                        }
                    }
                    if {$result eq "FAIL"} {
                        incr failures
                    }
                    lappend lines [format $format $one $label $group $check \
                        [worst [lmap row $rows {lindex $row 0}]] [worst [lmap row $rows {lindex $row 1}]] \
                        [format %.2f $largest] [llength $rows] $result]
                }
            }
        }
    }
    lappend lines "tolerance $tolerance ps; $failures rows over it"

    set file [open $check_dir/views_check.txt w]
    puts $file [join $lines \n]
    close $file
    foreach line $lines {
        puts $line
    }
    if {$failures} {
        puts "VIEWS CHECK FAIL"
        exit 1
    }
    puts "VIEWS CHECK PASS"
    exit
}

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

suppress_message STA 1212
suppress_message STA 1140

if {$side ne "view"} {
    set source_dir $::env(VIEWS_SOURCE)
    foreach file [kit_libs $corner $flavors] {
        read_liberty $file
    }
    read_liberty $macro_lib
    read_db $source_dir/6_final.odb
    read_spef $source_dir/6_final.spef
} else {
    read_lef $tech_lef
    read_lef $views_dir/$design_top.lef
    read_liberty -max $views_dir/${design_top}_$corner.lib
    read_liberty -min $views_dir/${design_top}_${corner}_early.lib

    # One-instance top, written from the abstract's signal pins
    set buses {}
    foreach mterm [[[ord::get_db] findMaster $design_top] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set width 0
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
        }
        if {![dict exists $buses $name] || [dict get $buses $name width] < $width} {
            dict set buses $name width $width
        }
        dict set buses $name direction [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {name port} $buses {
        set range [expr {[dict get $port width] ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
        lappend declarations "  [dict get $port direction] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $check_dir/${design_top}_top.v
    set file [open $wrapper w]
    puts $file "module ${design_top}_top ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design_top u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design ${design_top}_top
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
switch $side {
    flat - view {
        # Ports are timed from and to the clock edge at the clk port,
        # so the check sees the views' own arcs.
        read_sdc flow/views.sdc
        set inputs {}
        set outputs {}
        foreach port [get_ports [concat {*}[dict values $port_groups]]] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        set_input_delay  0 -clock clk $inputs
        set_output_delay 0 -clock clk $outputs
    }
    handoff {
        read_sdc $views_dir/${design_top}_$::env(CHECK_MODE)_$corner.sdc
    }
    default {
        error "views_check.tcl: unknown side $side"
    }
}

# ----------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------

# Worst setup and hold slack of every port of the groups, empty where
# nothing is timed
proc worst_slack {port delay} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "" : [format %.2f $worst]}]
}

# The hand-off SDC times each port path that the sign-off run lists at
# this mode and corner, from the same start to the same end, so that
# the two read the same path.
proc signoff_paths {} {
    global port_groups
    set facts $::env(SIGNOFF_TIMING)/$::env(CHECK_MODE)/$::env(CHECK_CORNER)/sta.tsv
    if {![file exists $facts]} {
        error "views_check.tcl: no sign-off timing at $facts"
    }
    set group_of {}
    dict for {group patterns} $port_groups {
        foreach port [get_ports $patterns] {
            dict set group_of [get_full_name $port] $group
        }
    }
    set rows {}
    set file [open $facts]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7} {
            error "views_check.tcl: unparsed line in $facts: $line"
        }
        lassign $fields - delay role on_port slack end start
        if {$on_port} {
            set port $end
            set query [list -through [get_pins $start] -to [get_ports $end]]
        } elseif {[dict exists $group_of $start]} {
            set port $start
            set query [list -from [get_ports $start] -to [get_pins $end]]
        } else {
            continue
        }
        if {![dict exists $group_of $port]} continue
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set handoff ""
        foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count 1] {
            set handoff [format %.2f [sta::time_sta_ui [$path slack]]]
        }
        lappend rows [join [list [dict get $group_of $port] $port $check \
            [format %.2f [expr {$slack * 1000}]] $handoff $start $end] \t]
    }
    close $file
    return $rows
}

set rows {}
set ports 0
if {$side eq "handoff"} {
    set rows [signoff_paths]
    set ports [llength $rows]
} else {
    dict for {group patterns} $port_groups {
        foreach port [get_ports $patterns] {
            lappend rows [join [list $group [get_full_name $port] [worst_slack $port max] [worst_slack $port min]] \t]
            incr ports
        }
    }
}

set name $side
if {$side eq "handoff"} {
    append name _$::env(CHECK_MODE)
}
set file [open $check_dir/${name}_$corner.tsv w]
puts $file [join $rows \n]
close $file
puts "$name $corner: $ports [expr {$side eq "handoff" ? "sign-off port paths" : "ports"}]"

# ----------------------------------------------------------------------
# views_check.tcl
# Hand-off timing views against flat timing
# ----------------------------------------------------------------------

set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_OUT)
set check_dir $::env(CHECK_DIR)

# ----------------------------------------------------------------------
# Comparison of the tables of every corner
# ----------------------------------------------------------------------

# The model holds one clock-to-output, the late one, for setup and hold
# alike, so the early one is listed against flat timing but not judged.
if {$side eq "compare"} {
    set tolerance $::env(CHECK_TOLERANCE)
    set judged    {setup_slack hold_slack clock_to_output_max}

    proc read_table {path} {
        set values {}
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            lassign [split $line \t] corner port quantity value
            dict set values [list $port $quantity] $value
        }
        close $file
        return $values
    }

    set lines [list [format "%-6s %-12s %-20s %10s %10s %8s  %s" corner port quantity flat view diff result]]
    set failures 0
    foreach one $corner {
        set flat [read_table $check_dir/flat_$one.tsv]
        set view [read_table $check_dir/view_$one.tsv]
        if {![dict size $flat]} {
            lappend lines "$one: no flat timing"
            incr failures
        }
        dict for {key flat_value} $flat {
            lassign $key port quantity
            if {![dict exists $view $key]} {
                lappend lines [format "%-6s %-12s %-20s %10.2f %10s %8s  %s" $one $port $quantity $flat_value - - FAIL]
                incr failures
                continue
            }
            set view_value [dict get $view $key]
            set difference [expr {$view_value - $flat_value}]
            if {$quantity ni $judged} {
                set result "not judged"
            } elseif {abs($difference) > $tolerance} {
                set result FAIL
                incr failures
            } else {
                set result pass
            }
            lappend lines [format "%-6s %-12s %-20s %10.2f %10.2f %8.2f  %s" \
                $one $port $quantity $flat_value $view_value $difference $result]
        }
    }
    lappend lines "tolerance $tolerance ps; $failures over it"

    set file [open $check_dir/views_check.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    if {$failures} {
        puts "VIEWS CHECK FAIL"
        exit 1
    }
    puts "VIEWS CHECK PASS"
    exit
}

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)

set input_ports  {acq_valid res_ready scan_en}
set output_ports {res_valid pt_valid scan_out[0]}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

suppress_message STA 1212
suppress_message STA 1140

if {$side eq "flat"} {
    set source_dir $::env(VIEWS_SOURCE)
    read_db $source_dir/6_final.odb
    foreach file [kit_libs $corner $flavors] {
        read_liberty $file
    }
    read_liberty $macro_lib
    read_spef $source_dir/6_final.spef
} else {
    read_lef $tech_lef
    read_lef $views_dir/cumbia_pre.lef
    read_liberty $views_dir/cumbia_pre_$corner.lib

    # One-instance top, written from the abstract's signal pins
    set buses {}
    foreach mterm [[[ord::get_db] findMaster cumbia_pre] getMTerms] {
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
    set wrapper $check_dir/cumbia_pre_top.v
    set file [open $wrapper w]
    puts $file "module cumbia_pre_top ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  cumbia_pre u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design cumbia_pre_top
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc flow/views.sdc

# Ports are timed from and to the clock edge at the block's clk pin.
set_input_delay  0 -clock clk [get_ports $input_ports]
set_output_delay 0 -clock clk [get_ports $output_ports]

# ----------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------

proc worst_path {direction port side} {
    set path [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1]
    if {[llength $path] != 1} {
        error "views_check: no $side path $direction $port"
    }
    return $path
}

proc picoseconds {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

set rows {}
foreach port $input_ports {
    lappend rows [list $corner $port setup_slack [picoseconds [[worst_path from $port max] slack]]]
    lappend rows [list $corner $port hold_slack  [picoseconds [[worst_path from $port min] slack]]]
}
foreach port $output_ports {
    lappend rows [list $corner $port clock_to_output_max [picoseconds [[worst_path to $port max] data_arrival_time]]]
    lappend rows [list $corner $port clock_to_output_min [picoseconds [[worst_path to $port min] data_arrival_time]]]
}

set file [open $check_dir/${side}_$corner.tsv w]
foreach row $rows {
    puts $file [join $row \t]
}
close $file
puts [join $rows \n]

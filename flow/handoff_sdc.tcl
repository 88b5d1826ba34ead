# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Resolved hand-off constraints of one mode and corner
# ----------------------------------------------------------------------

source flow/settings.tcl
set source_dir $::env(VIEWS_SOURCE)
set mode       $::env(VIEWS_MODE)
set corner     $::env(VIEWS_CORNER)
set output     $::env(HANDOFF_SDC)
set_thread_count $::env(VIEWS_THREADS)

suppress_message STA 1212
suppress_message STA 1140
foreach file [kit_libs $corner $flavors] {
    read_liberty $file
}
read_liberty $macro_lib
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef

# ----------------------------------------------------------------------
# Sign-off constraints, recorded as they run
# ----------------------------------------------------------------------

# Each SDC command that the mode file and its sources run is kept with
# its words as evaluated, together with the file that ran it, so that
# periods, budgets and object queries come out as values. A command
# left out of this list is lost, which the view check shows as a
# difference from the sign-off SDC.
set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_propagated_clock
    set_clock_gating_check set_timing_derate set_case_analysis set_logic_zero
    set_logic_one set_disable_timing set_sense set_ideal_network
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_false_path set_multicycle_path
    set_max_delay set_min_delay set_data_check group_path set_max_transition
    set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
    set_operating_conditions set_wire_load_model set_wire_load_mode
}
set recorded {}
set sources {}
set depth 0

proc record_enter {words operation} {
    if {$::depth == 0} {
        lappend ::recorded [list [info script] $words]
    }
    incr ::depth
}

proc record_leave {words code result operation} {
    incr ::depth -1
}

proc record_source {words operation} {
    lappend ::sources [lindex $words end]
}

foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} {
        error "handoff_sdc.tcl: no command $command"
    }
    trace add execution ::$command enter record_enter
    trace add execution ::$command leave record_leave
}
trace add execution ::source enter record_source

set mode_sdc constraints/$mode.sdc
set ::clock_tree_built 1
read_sdc $mode_sdc

trace remove execution ::source enter record_source
foreach command $sdc_commands {
    trace remove execution ::$command enter record_enter
    trace remove execution ::$command leave record_leave
}

# ----------------------------------------------------------------------
# Reference latency
# ----------------------------------------------------------------------

# The sign-off counts port delays from the clock arrival at one
# register's clock pin. Its early and late arrival at this corner, with
# the derates, go into the port delays as numbers.
proc clock_arrival {pin side} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
            lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {![llength $arrivals]} {
        error "handoff_sdc.tcl: no clock arrives at [sta::get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$arrivals]
}

sta::find_timing
set references {}
foreach entry $recorded {
    set words [lindex $entry 1]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} continue
    set pin [lindex $words [expr {$index + 1}]]
    if {![dict exists $references $pin]} {
        dict set references $pin [dict create min [clock_arrival $pin min] max [clock_arrival $pin max]]
    }
}

# ----------------------------------------------------------------------
# Words as values
# ----------------------------------------------------------------------

# Bus widths, so that a whole bus is written as one pattern
set bus_widths {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(.+)\[\d+\]$} [sta::get_full_name $port] -> bus]} {
        dict incr bus_widths $bus
    }
}

proc port_names {ports} {
    set names {}
    set bits {}
    foreach port $ports {
        set name [sta::get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        } else {
            lappend names $name
        }
    }
    dict for {bus members} $bits {
        if {[llength $members] == [dict get $::bus_widths $bus]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names {*}$members
        }
    }
    return [lsort -dictionary $names]
}

proc query {command names} {
    if {[llength $names] <= 8} {
        return "\[$command {[join $names]}\]"
    }
    return "\[$command \{\n    [join $names "\n    "]\n\}\]"
}

proc value_word {word} {
    set types {}
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
            set types {}
            break
        }
        lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] > 1} {
        error "handoff_sdc.tcl: objects of several kinds in one argument: $types"
    }
    switch [lindex $types 0] {
        "" {
            return [list $word]
        }
        Port {
            return [query get_ports [port_names $word]]
        }
        Pin {
            return [query get_pins [lsort -dictionary [lmap pin $word {sta::get_full_name $pin}]]]
        }
        Instance {
            return [query get_cells [lsort -dictionary [lmap cell $word {sta::get_full_name $cell}]]]
        }
        Clock {
            return [query get_clocks [lsort -dictionary [lmap clock $word {sta::get_name $clock}]]]
        }
        LibertyCell {
            return [query get_lib_cells [lsort -dictionary [lmap cell $word {string cat */ [sta::get_name $cell]}]]]
        }
        default {
            error "handoff_sdc.tcl: no way to write a $types"
        }
    }
}

# A port delay with a reference pin becomes one delay a side. OpenSTA
# takes the reference's late arrival for a max delay and its early one
# for a min delay, at inputs and outputs alike, and removes no common
# clock pessimism there.
proc port_delay_lines {words} {
    set command [lindex $words 0]
    set flags {}
    set values {}
    set sides {}
    set reference ""
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -reference_pin {
                set reference [lindex $words [incr index]]
            }
            -clock {
                lappend flags $word [lindex $words [incr index]]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    lassign $values delay ports
    if {$reference eq ""} {
        return [list [join [lmap word $words {value_word $word}]]]
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        set latency [dict get $::references $reference $side]
        if {$command eq "set_input_delay"} {
            set resolved [expr {$delay + $latency}]
        } else {
            set resolved [expr {$delay - $latency}]
        }
        lappend lines [join [list $command {*}[lmap word $flags {value_word $word}] -$side \
            [format %.3f $resolved] [value_word $ports]]]
    }
    return $lines
}

# ----------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------

set constraint_files [list $mode_sdc]
foreach file $sources {
    if {[string match constraints/* $file] && $file ni $constraint_files} {
        lappend constraint_files $file
    }
}

set name [file tail $output]
set lines [list \
    "# [string repeat - 70]" \
    "# $name" \
    "# Hand-off constraints, $mode mode at $corner" \
    "# [string repeat - 70]" \
    "" \
    "# Generated by flow/handoff_sdc.tcl on 6_final.odb with 6_final.spef" \
    "# at $corner, from these files, which are edited instead of this one:"]
foreach file $constraint_files {
    lappend lines "#   $file"
}
lappend lines ""
dict for {pin arrival} $references {
    lappend lines \
        "# Port delays count from the clk edge at the clk port. The sign-off" \
        "# counts them from the clock at [sta::get_full_name $pin]," \
        "# which arrives [format %.3f [dict get $arrival min]] ps early and [format %.3f [dict get $arrival max]] ps late here" \
        "# (derated), so that arrival is added to input and taken from output delays." \
        ""
}
lappend lines "set_units -time ps -capacitance fF"

set section ""
foreach entry $recorded {
    lassign $entry file words
    if {$file ne $section} {
        set section $file
        lappend lines "" "# $file"
    }
    if {[lindex $words 0] in {set_input_delay set_output_delay}} {
        lappend lines {*}[port_delay_lines $words]
    } else {
        lappend lines [join [lmap word $words {value_word $word}]]
    }
}

set file [open $output w]
puts $file [join $lines \n]
close $file

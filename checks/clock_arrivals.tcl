# ----------------------------------------------------------------------
# clock_arrivals.tcl
# Clock arrivals at registers, macros, gates and ports
# ----------------------------------------------------------------------

set report_name clock_arrivals
set report_pass "CLOCKS PASS"
set report_fail "CLOCKS FAIL"
source checks/report_session.tcl

# Port registers must lie within 5% of the period or 30 ps of the mean.
# Either bound passes, so the wider one is the limit (44.4 ps at 888.8).
set period [get_property [get_clocks clk] period]
set limit  [expr {max(0.05 * $period, 30.0)}]
if {[info exists ::env(CLOCK_LIMIT_PS)] && $::env(CLOCK_LIMIT_PS) ne ""} {
    set limit $::env(CLOCK_LIMIT_PS)
}

# ----------------------------------------------------------------------
# Clock pins by kind
# ----------------------------------------------------------------------

set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name==[$master getName]"] {
            dict set macro_cells [get_full_name $cell] 1
        }
    }
}

set register_cells {}
foreach cell [sta::all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set gate_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    dict set gate_cells [get_full_name $cell] 1
}

set register_pins {}
set macro_pins    {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend macro_pins $name
    } else {
        lappend register_pins $name
    }
}
set gate_pins {}
foreach cell [dict keys $gate_cells] {
    lappend gate_pins $cell/CLK
}

if {[llength $register_pins] == 0} {
    lappend failures "registers: no register clock pin found"
    finish
}
if {[llength $macro_pins] == 0 || [llength $macro_pins] != [dict size $macro_cells]} {
    lappend failures "macros: [llength $macro_pins] clock pins for [dict size $macro_cells] macros"
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Sequential cells end a trace: registers, macros and clock gates.
proc is_sequential {cell} {
    global register_cells gate_cells macro_cells
    return [expr {[dict exists $register_cells $cell] || [dict exists $gate_cells $cell] || [dict exists $macro_cells $cell]}]
}

# Register pins that the ports reach through combinational cells only
proc trace {ports direction} {
    set reached {}
    set visited {}
    set nets {}
    foreach port [get_ports $ports] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [get_nets [[$bterm getNet] getName]]
        }
    }
    if {$direction eq "forward"} {
        lassign {input output} far near
    } else {
        lassign {output input} far near
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==$far"] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[is_sequential $cell]} {
                dict set reached $cell [get_full_name $pin]
                continue
            }
            foreach next [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==$near"] {
                lappend nets {*}[get_nets -quiet -of_objects $next]
            }
        }
    }
    return $reached
}

set input_reached  [trace {acq_* res_ready} forward]
set output_reached [trace {pt_* res_valid res_data*} backward]

set port_registers {}
set port_others    {}
foreach {side reached} [list input $input_reached output $output_reached] {
    dict for {cell pin} $reached {
        if {[dict exists $register_cells $cell] && ![dict exists $macro_cells $cell]} {
            dict lappend port_registers $cell $side
        } else {
            dict lappend port_others $cell $side
        }
    }
}
if {[dict size $input_reached] == 0 || [dict size $output_reached] == 0} {
    lappend failures "ports: the trace found no register behind the inputs or ahead of the outputs"
}

# A fault run shifts some clock pins here.
if {[info exists ::env(CLOCK_FAULT_TCL)] && $::env(CLOCK_FAULT_TCL) ne ""} {
    source $::env(CLOCK_FAULT_TCL)
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late (ps).
# Every sink takes the rising edge through buffers only. A pin whose
# fall comes ahead of its rise is behind an inversion and fails.
proc arrival {pin_name} {
    global failures
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set fall  [get_property $pin arrival_max_fall]
    foreach value [list $early $late $fall] {
        if {![string is double -strict $value]} {
            lappend failures "arrival: $pin_name reads '$early', '$late' and '$fall'"
            return {}
        }
    }
    if {$fall < $late} {
        lappend failures "arrival: $pin_name is clocked inverted"
    }
    return [list [expr {($early + $late) / 2}] $early $late]
}

proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set value [arrival $pin]
        if {[llength $value]} {
            dict set found $pin $value
        }
    }
    return $found
}

proc stats {found} {
    set mids  {}
    set early {}
    set late  {}
    dict for {pin value} $found {
        lassign $value mid low high
        lappend mids $mid
        lappend early $low
        lappend late $high
    }
    if {![llength $mids]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    return [list [llength $mids] \
                [tcl::mathfunc::min {*}$mids] $mean [tcl::mathfunc::max {*}$mids] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set register_arrivals [arrivals $register_pins]
set macro_arrivals    [arrivals $macro_pins]
set gate_arrivals     [arrivals $gate_pins]

lassign [stats $register_arrivals] count low mean high earliest latest
set spread [expr {$high - $low}]

# The SDC's own mean (mean_clock_arrival) must agree with this one.
set sdc_mean [mean_clock_arrival clk]
if {![string is double -strict $sdc_mean] || abs($sdc_mean - $mean) > 0.5} {
    lappend failures "mean: $mean ps here against $sdc_mean ps from mean_clock_arrival"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

say "Clock arrivals of clk, mode func, corner $corner"
say "Database   $odb_file"
say "Parasitics $spef_file"
say "Period     [format %.1f $period] ps"
say "Arrival    rising edge, midway between early and late, in ps"
say ""

say "Registers"
say [format "  %-26s %6d" "clock pins" $count]
say [format "  %-26s %8.1f" "min" $low]
say [format "  %-26s %8.1f" "mean" $mean]
say [format "  %-26s %8.1f" "max" $high]
say [format "  %-26s %8.1f" "spread" $spread]
say [format "  %-26s %8.1f" "earliest early" $earliest]
say [format "  %-26s %8.1f" "latest late" $latest]
say [format "  %-26s %8.1f" "mean_clock_arrival" $sdc_mean]
say ""

say "Macros against the register mean"
foreach pin [lsort $macro_pins] {
    if {![dict exists $macro_arrivals $pin]} continue
    set mid [lindex [dict get $macro_arrivals $pin] 0]
    say [format "  %-52s %8.1f %+8.1f" $pin $mid [expr {$mid - $mean}]]
}
say ""

say "Clock gates (CLK) against the register mean"
lassign [stats $gate_arrivals] gate_count gate_low gate_mean gate_high
if {$gate_count eq ""} {
    say "  none"
} else {
    say [format "  %-52s %6d" "gates" $gate_count]
    say [format "  %-52s %8.1f %+8.1f" "min" $gate_low [expr {$gate_low - $mean}]]
    say [format "  %-52s %8.1f %+8.1f" "mean" $gate_mean [expr {$gate_mean - $mean}]]
    say [format "  %-52s %8.1f %+8.1f" "max" $gate_high [expr {$gate_high - $mean}]]
    foreach pin [lsort $gate_pins] {
        if {![dict exists $gate_arrivals $pin]} continue
        set mid [lindex [dict get $gate_arrivals $pin] 0]
        say [format "  %-52s %8.1f %+8.1f" $pin $mid [expr {$mid - $mean}]]
    }
}
say ""

# Port registers, worst offset first
set rows {}
dict for {cell sides} $port_registers {
    set pin [lindex [get_pins -of_objects [get_cells $cell] -filter "is_register_clock==1"] 0]
    if {$pin eq ""} {
        lappend failures "ports: $cell has no register clock pin"
        continue
    }
    set pin_name [get_full_name $pin]
    set value [arrival $pin_name]
    if {![llength $value]} continue
    set mid [lindex $value 0]
    lappend rows [list [expr {abs($mid - $mean)}] $pin_name $mid [join [lsort -unique $sides] /]]
}
set rows [lsort -real -decreasing -index 0 $rows]

set input_count  [llength [lsearch -all -index 3 $rows *input*]]
set output_count [llength [lsearch -all -index 3 $rows *output*]]
say "Port registers against the register mean (limit [format %.1f $limit] ps)"
say [format "  %-52s %6d" "behind acq_*, res_ready" $input_count]
say [format "  %-52s %6d" "ahead of pt_*, res_valid, res_data" $output_count]
if {[llength $rows]} {
    lassign [lindex $rows 0] worst worst_pin
    say [format "  %-52s %8.1f" "worst offset ($worst_pin)" $worst]
    say [format "  %-52s %8.1f" "margin to the limit" [expr {$limit - $worst}]]
} else {
    lappend failures "ports: no port register found"
}
say [format "  %-52s %8s %8s  %s" "clock pin" "arrival" "offset" "side"]
foreach row $rows {
    lassign $row offset pin_name mid sides
    set mark [expr {$offset > $limit ? "  over" : ""}]
    say [format "  %-52s %8.1f %+8.1f  %s%s" $pin_name $mid [expr {$mid - $mean}] $sides $mark]
    if {$offset > $limit} {
        lappend failures [format "ports: %s is %.1f ps from the mean, over %.1f ps" $pin_name $offset $limit]
    }
}
say ""

# Gates and macros that a port reaches directly are listed, not judged.
if {[dict size $port_others]} {
    say "Other sequential cells at the ports"
    dict for {cell sides} $port_others {
        say [format "  %-52s %s" $cell [join [lsort -unique $sides] /]]
    }
    say ""
}

finish

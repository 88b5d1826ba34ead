# ----------------------------------------------------------------------
# clock_driver.tcl
# Load, transition and delay of the clk driver
# ----------------------------------------------------------------------

set report_name clock_driver
set report_pass "CLOCK DRIVER DONE"
set report_fail "CLOCK DRIVER FAIL"
source checks/report_session.tcl

# ----------------------------------------------------------------------
# Driver and derates as the SDC gives them
# ----------------------------------------------------------------------

# The figures hold for the sign-off's driver only, so the driver and
# the design's derates are read back from the constraints in force.
set written $report_dir/clock_driver_$corner.sdc
write_sdc $written
set file [open $written]
set sdc_lines [split [read $file] \n]
close $file
file delete $written

set driver_line ""
set derate_lines {}
foreach line $sdc_lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]$} $line]} {
        set driver_line $line
    }
    if {[regexp {^set_timing_derate } $line] && ![string match {*\[get_*} $line]} {
        lappend derate_lines $line
    }
}
set driver_cell ""
regexp {\-lib_cell (\S+)} $driver_line -> driver_cell
if {$driver_cell ne "BUFx8_ASAP7_75t_L"} {
    lappend failures "driver: clk is driven by '$driver_cell', not by BUFx8_ASAP7_75t_L"
}
if {![llength [lsearch -all $derate_lines *-late*]] || ![llength [lsearch -all $derate_lines *-early*]]} {
    lappend failures "derates: no early and late derate on the whole design"
}

# ----------------------------------------------------------------------
# Load of the driver
# ----------------------------------------------------------------------

# Figures are read from the timer and must be positive numbers.
proc figure {name value} {
    global failures
    if {![string is double -strict $value] || $value <= 0} {
        lappend failures "figure: $name reads '$value'"
        return ""
    }
    return $value
}

set net  [sta::find_net clk]
set port [get_ports -quiet clk]
if {$net eq "NULL" || $port eq ""} {
    lappend failures "net: no port and net clk"
    finish
}

# A net that the SPEF misses keeps only its pin capacitance, so a wire
# capacitance of zero fails like any other figure.
set scene [sta::cmd_scene]
set load {}
foreach side {min max} {
    foreach {part command} {pins pin_capacitance wire wire_capacitance total capacitance} {
        set value [sta::capacitance_sta_ui [$net $command $scene $side]]
        dict set load $side $part [figure "$part capacitance ($side)" $value]
    }
}

# ----------------------------------------------------------------------
# Rising edge at the pin and at the root buffers
# ----------------------------------------------------------------------

set port_pin  [sta::get_port_pin $port]
set pin_early [figure "transition at clk (early)" [get_property $port_pin slew_min_rise]]
set pin_late  [figure "transition at clk (late)" [get_property $port_pin slew_max_rise]]

# The driver's delay is counted into the port's wire arcs, so the
# arrival at a load pin runs from the ideal edge at the driver's input.
set rows {}
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    lappend rows [list \
        [figure "arrival at $name (late)" [get_property $pin arrival_max_rise]] \
        [figure "arrival at $name (early)" [get_property $pin arrival_min_rise]] \
        [figure "transition at $name (late)" [get_property $pin slew_max_rise]] \
        $name [get_property [get_cells -of_objects $pin] ref_name]]
}
if {![llength $rows]} {
    lappend failures "loads: clk drives no cell"
}
if {[llength $failures]} {
    finish
}
set rows [lsort -real -index 0 $rows]
lassign [lindex $rows 0] delay - - nearer

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

say "Driver of clk, mode func, corner $corner"
say "Database   $odb_file"
say "Parasitics $spef_file"
say "Edge       rising, from the ideal edge at the driver's input"
say ""

say "Constraints in force"
say "  $driver_line"
foreach line $derate_lines {
    say "  $line"
}
say ""

say [format "%-36s %8s %8s" "Load of the driver (fF)" early late]
foreach part {pins wire total} {
    say [format "  %-34s %8.3f %8.3f" $part [dict get $load min $part] [dict get $load max $part]]
}
say ""

say [format "%-36s %8s %8s" "Rising edge at the pin (ps)" early late]
say [format "  %-34s %8.1f %8.1f" transition $pin_early $pin_late]
say ""

say "Rising edge at the loads (ps)"
say [format "  %-20s %-20s %8s %8s %10s" pin cell early late transition]
foreach row $rows {
    lassign $row late early slew name cell
    say [format "  %-20s %-20s %8.1f %8.1f %10.1f" $name $cell $early $late $slew]
}
say ""

# One row for the integration notes: the late load, the late rising
# transition at the pin and the late arrival at the nearer root buffer
say "Figures of the driver"
say [format "%-6s %9s %9s %15s %10s  %s" Corner "Load fF" "Wire fF" "Transition ps" "Delay ps" "Nearer buffer"]
say [format "%-6s %9.1f %9.1f %15.1f %10.1f  %s" $corner [dict get $load max total] [dict get $load max wire] \
         $pin_late $delay $nearer]
say ""

finish

# ----------------------------------------------------------------------
# report_session.tcl
# Routed block, parasitics and constraints at one corner
# ----------------------------------------------------------------------

# The caller sets report_name, report_pass and report_fail.
source flow/settings.tcl

set corner     $::env(REPORT_CORNER)
set report_dir $::env(REPORT_DIR)
set odb_file   $::env(REPORT_ODB)
set spef_file  $::env(REPORT_SPEF)
file mkdir $report_dir
set report_file $report_dir/${report_name}_$corner.rpt
set report [open $report_file w]

set failures {}

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Every failure is written out with the verdict, so the run ends there.
proc finish {} {
    global failures report report_pass report_fail
    foreach failure $failures {
        say "fail: $failure"
    }
    if {[llength $failures]} {
        say "$report_fail"
    } else {
        say "$report_pass"
    }
    close $report
    exit [expr {[llength $failures] > 0}]
}

foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
        lappend failures "input: $file is missing"
    }
}
if {$corner ni {SS TT FF}} {
    lappend failures "input: corner $corner is none of SS, TT, FF"
}
if {[llength $failures]} {
    finish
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

# The tree is built, so clocks are propagated and the port delays count
# from the mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------
# port_reference.tcl
# Port timing of one mode and corner
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/port_timing.tcl
set corner $::env(PORT_CORNER)

# One corner, the extracted parasitics and the mode's own constraints,
# as a sign-off timing session reads them
read_corners $corner
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

if {![info exists outside] || [llength $outside] != 4} {
    error "port_reference.tcl: $::env(PORT_SDC) gives the port delays no reference pin"
}
set reference [lindex $outside 3]
set slacks [port_slacks $corner]
lassign [reference_arrival $reference $corner] arrival mean

set result [open $::env(PORT_RESULT) w]
puts $result [list reference [sta::get_full_name $reference] arrival $arrival mean $mean slacks $slacks]
close $result

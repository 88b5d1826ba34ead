# ----------------------------------------------------------------------
# stall_broadcast.sdc
# Path group of the stall and broadcast registers
# ----------------------------------------------------------------------

# Registers by stem
set stall_broadcast_registers {}
foreach stem {gap_freeze ready_freeze bcast_} {
    set registers [get_cells -quiet -of_objects [get_pins -quiet *${stem}*/QN]]
    if {[llength $registers] == 0} {
        error "stall_broadcast.sdc: no register matches the stem $stem"
    }
    lappend stall_broadcast_registers {*}$registers
}

# The freezes and the broadcast address and cursor operands fan out to
# every lane and macro, so their paths are reported as a group of their own.
group_path -name stall_broadcast -from $stall_broadcast_registers

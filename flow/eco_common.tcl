# ----------------------------------------------------------------------
# eco_common.tcl
# Procedures and figures that the ECO round and its route share
# ----------------------------------------------------------------------

# Wires of the named nets are destroyed, so that the router routes the
# nets again on their guides; returns how many nets had wires.
proc clear_wires {names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Halos in sites around the round's new, resized or moved cells whose
# nets lose their wires when the router stops on a pin without access
# point, one for each retry (flow/eco_route.tcl)
set eco_retry_halos {16 64 256}

# ----------------------------------------------------------------------
# extract.tcl
# Parasitic extraction of a routed database
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_db $::env(EXTRACT_ODB)

# The technology LEF gives the cuts no resistance, so they take the
# kit's figures from its RC settings (ohm per cut).
set cut_resistance {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
    V8 6.3   V9 6.3
}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one rule set, so SS and FF read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

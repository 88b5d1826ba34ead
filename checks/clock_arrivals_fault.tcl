# ----------------------------------------------------------------------
# clock_arrivals_fault.tcl
# Late clock on one port register, for the fault run
# ----------------------------------------------------------------------

# Three delay cells go in ahead of the first port register's clock pin,
# in memory only. At SS that is about 150 ps, far past the limit.
set fault_cell [lindex [lsort [dict keys $port_registers]] 0]
set fault_pin  [lindex [get_pins -of_objects [get_cells $fault_cell] -filter "is_register_clock==1"] 0]
foreach stage {0 1 2} {
    insert_buffer -load_pins $fault_pin -buffer_cell HB4xp67_ASAP7_75t_L \
        -buffer_name fault_delay_$stage -net_name fault_clock_$stage
}
puts "fault: three delay cells ahead of [get_full_name $fault_pin]"

# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M8 and M9 mesh
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $thread_count

read_db $out_dir/2_floorplan.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so the M7 straps are what joins the mesh
# to the core grid. One pair in 12.8 um takes about a tenth of M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 12.8 -offset 1.6

# Mesh carrying the block pins
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 12.8 -offset 3.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules (V6 spacing, and the GDS wires check on V8), so their
# cuts are spread to a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros carry their supply on M4 rails, reached from M5 straps
# that run over them at a finer pitch than the core straps.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD -error_file $out_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $out_dir/reports/pdn_vss.rpt

write_db $out_dir/3_pdn.odb

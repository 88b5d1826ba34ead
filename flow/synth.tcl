# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of cumbia_pre to ASAP7 cells
# ----------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/settings.tcl

set top     $::env(DESIGN_TOP)
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

foreach file [concat [kit_libs SS $flavors] [list $macro_lib]] {
    read_liberty -lib -overwrite $file
}

set source_args {}
foreach parameter $::env(DESIGN_PARAMS) {
    lappend source_args -G $parameter
}
foreach dir $::env(DESIGN_INCS) {
    lappend source_args -I $dir
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
    {*}$source_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------
# Units kept apart until mapped
# ----------------------------------------------------------------------

# Every module that the top instantiates is a unit and keeps its own
# hierarchy through mapping, so that its cells can be counted. Wrappers
# dissolve into the unit that holds them.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M]] "\n"] {
    if {$module eq "" || $module eq $top || [string match "\$*" $module]} continue
    if {[lindex [split $module "\$"] 0] in $unit_wrappers} continue
    if {[rtlil::has_attr -mod $module blackbox]} continue
    lappend units $module
}
puts "Units: $units"
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}
flatten

# Register arrays are mapped word by word before synthesis, so that every
# flop keeps its element's name (fold_stage[1][4]). The memory pass of synth
# would widen each array into one word named after element 0.
memory -nowiden

# The first-stage position stops at 511, so first_position[9] is only
# ever cleared, and before its first clear the RTL holds it unknown. The
# bit is tied low, since the RTL comparison leaves a flop without reset
# that never changes to random runs (run synth-03). The first opt_dff
# takes out its enable and clear, and the second finds it constant from
# the init value.
setattr -set init 10'b0 transform_sequencer*/w:first_position
opt_dff transform_sequencer*/w:first_position %ci1
opt_dff -sat transform_sequencer*/w:first_position %ci1
setattr -unset init transform_sequencer*/w:first_position

# The wires that registers drive are marked, because a net with aliases
# otherwise keeps its alphabetically first name (fold_slot for fold_stage[2]).
setattr -set register_name 1 {t:$*dff*} {%co:+[Q]} w:* %i

# The lanes copy their operand selects on purpose to split their fanout,
# and equal registers would otherwise be merged.
setattr -set keep 1 w:*bcast_write_source* %ci1 w:*bcast_position_upper* %ci1

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# No FSM recoding, because one-hot state flops would take the binary bits' names.
synth -top $top -booth -noabc -nofsm -run :fine
synth -top $top -booth -noabc -nofsm -run fine:check
opt_clean -purge

# Flops take the names of the registers they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [kit_libs SS $synth_flavors] *_SEQ_*] {*}$dont_use_args
opt

set liberty_args {}
foreach file [concat [kit_libs SS $synth_flavors] [list $macro_lib]] {
    lappend liberty_args -liberty $file
}

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints

# The default ABC script left ripple carries in the prefix adders and
# missed the period by 225 ps before placement. This one meets it.
abc -D $synth_period -script [file dirname [info script]]/abc.script \
    -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

tee -o $reports/synth_units.txt stat -top $top {*}$liberty_args

# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

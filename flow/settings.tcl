# ----------------------------------------------------------------------
# settings.tcl
# Kit files and settings of every flow stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Product
# ----------------------------------------------------------------------

# The released block. A derivative names its own top, outline and
# figures in a file of its own, which PRODUCT_SETTINGS names and which
# is read last, here and after the back-end settings.
set design_top cumbia_pre

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set flavors      {L SL}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lef    $platform_dir/lef/$macro_master.lef
set macro_lib    $lib_dir/$macro_master.lib

# Lane number and memory of a macro instance, in u_lane_0 or g_lane[0]
# style paths: the fold memory F (u_fold_ram) or the sum memory P (u_sum_ram).
set macro_lane_pattern {lane\D*?(\d+)\D.*?u_(fold|sum)_ram}

# Liberty of the standard cells at one corner (SS, TT or FF)
proc kit_libs {corner flavors} {
    global lib_dir
    set files {}
    foreach flavor $flavors {
        set vt ${flavor}VT
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            [clock_gate_lib asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}

# The kit's clock gates condition their CLK to GCLK fall arc on
# ENA + !ENA * SE. OpenSTA then passes no clock through a gate whose SE
# is held high, so in shift every register behind a gate went untimed,
# while the sign-off reads the arc without the condition. Every session
# reads a run-time copy of the sequential Liberty without it, made once
# under build/liberty.
proc clock_gate_lib {name} {
    global lib_dir
    set copy_dir [expr {[info exists ::env(LIBERTY_OUT)] ? $::env(LIBERTY_OUT) : "build/liberty"}]
    set copy $copy_dir/$name
    if {[file exists $copy]} {
        return $copy
    }
    set file [open $lib_dir/$name]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    set arcs [regsub -all $pattern $text {\1} text]
    if {$arcs == 0} {
        error "settings.tcl: no conditioned clock-gate arc in $name"
    }
    file mkdir $copy_dir
    set partial $copy.[pid]
    set file [open $partial w]
    puts -nonewline $file $text
    close $file
    file rename -force $partial $copy
    return $copy
}

set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_master  TAPCELL_ASAP7_75t_L
set tie_low     {TIELOx1_ASAP7_75t_L L}
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 and the set/reset and latch cells have no scan twin, so every
# flop must come out of synthesis as DFFHQN for the SDFH swap.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx*
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# ABC maps to LVT only, so that SLVT is left to timing repair within its
# 35% share of the cells. The mapping load (fF) is the kit flow's own.
set synth_flavors  {L}
set synth_period   888.8
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load       3.898
set unit_wrappers  {clock_gate sram_256x64 prefix_adder}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set core_utilization 0.54
set aspect_ratio     1.25

# The outline is frozen with the RTL: 430 rows of 2,688 sites, sized
# for 54% at the first synthesis. A later netlist keeps it, so that a
# synthesis change can't move the die.
set core_rows        430
set core_sites       2688
set core_margin      2.16
set lane_channel     18.0
set macro_halo       0.54
set hold_strip       2.16
set hold_density     30
set pin_layers       {M4 M6}
set pin_keepout_depth 0.5
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains        8
set reset_synchronizer {u_reset.rst_meta_n_reg u_reset.rst_sync_n_reg}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_pin_layer M9
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------

set place_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx*
}
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
# Runs repeat exactly only at one thread count: the Makefile's THREADS,
# 8 unless set.
set thread_count     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

# SS for setup, FF for hold, TT for the ECO; the macro has one typical
# view for all.
proc read_corners {{corners {ss ff}}} {
    global flavors macro_lib
    # Liberty groups that the kit's files repeat or misplace
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_libs [string toupper $corner] $flavors] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $macro_lib
    }
}

# ----------------------------------------------------------------------
# Product settings
# ----------------------------------------------------------------------

if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
    source $::env(PRODUCT_SETTINGS)
}

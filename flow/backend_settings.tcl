# ----------------------------------------------------------------------
# backend_settings.tcl
# Settings of the clock tree, routing and ECO stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer  M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx12_ASAP7_75t_L}
set clock_sink_pin    clk

# Clock gates with more sinks than this are split by place before the
# tree (flow/clock_gates.py), so that each gated subtree stays one or
# two buffer levels deep.
set clock_gate_max_sinks 160

# Hold margins (ps). The block closes hold at sign-off to 6 ps at every
# corner, since a top's flat timing reads hold inside a block 4 to 6 ps
# worse than the block alone. Each stage repairs to a little more, and
# the ECO to 3 ps more, which its own rerouting can take away.
set hold_target       6
set hold_margin       8

# The kit's hold buffers, which the placement dont_use list takes out
# with every *xp* cell. Each gives more delay per cell than a BUFx2, so
# hold repair after the tree, at global route and in the ECO may use
# them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# M5 takes only wires of its table widths, so the trunk rule doubles
# the spacing and keeps the drawn width.
set trunk_spacing     {M5 0.048 M6 0.064}

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set route_signal_layers M1-M7
set route_clock_layers  M4-M7
set route_threads       8

# M1 carries the cell pins and M2 the follow-pin rails, so both keep
# most of their tracks out of the global router's capacity.
set route_adjustment {M1 0.8 M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set antenna_iterations 3
set route_hold_margin  8

# ----------------------------------------------------------------------
# Timing ECO on extracted parasitics
# ----------------------------------------------------------------------

# The ECO times its ports again in one session for each corner, as
# sign-off does, and moves its port delays to read no better there. Its
# setup margin of 10 ps covers the result unit's residual paths, which
# the tree leaves with up to 59 ps of skew against them: at 3 ps they
# signed off at +4.5 ps, and two pin swaps at 10 ps gave +11.6 ps
# (run eco-04).
set eco_corners      {ss tt ff}
set eco_setup_margin 10
set eco_hold_margin  9

# Fill goes in after routing, so it takes no decap cells, whose M1
# can break spacing to the wires. The filler needs each flavor in use.
set fill_cells {}
foreach flavor $flavors {
    foreach cell {FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# ----------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------

proc drc_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[string match "*violation type:*" $line]} {
                incr markers
            }
        }
        close $file
    }
    return $markers
}

# ----------------------------------------------------------------------
# Product settings
# ----------------------------------------------------------------------

# A derivative's file may set back-end figures too, so it is read again
# after them (flow/settings.tcl).
if {[info exists ::env(PRODUCT_SETTINGS)] && $::env(PRODUCT_SETTINGS) ne ""} {
    source $::env(PRODUCT_SETTINGS)
}

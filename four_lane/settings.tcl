# ----------------------------------------------------------------------
# settings.tcl
# Product settings of the four-lane derivative cumbia_pre_4lane, read
# after flow/settings.tcl and flow/backend_settings.tcl
# ----------------------------------------------------------------------

set design_top cumbia_pre_4lane

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Sized by the block's rule at the derivative's first synthesis (run
# four-place-01): 10,798.4 um2 of cells with scan flops and 5,617.9 um2
# of macros at 54% give a core of 195.102 x 156.060 um at 1.25 : 1,
# 578 rows of 3,613 sites. The block's margins make the die 200.502 x
# 160.380 um.
set core_rows        578
set core_sites       3613

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The configuration registers and pattern lock get control clusters too,
# which the block leaves out.
set spare_units "lane datapath sequencer control result control config control lock control"

# ----------------------------------------------------------------------
# Scan and ECO
# ----------------------------------------------------------------------

# Chain ends on the ungated tree, slew repair ahead of the ECO's timing
# repair, and the ECO's passes that clear stuck router markers (runs
# four-route-01 and four-route-02)
set scan_ungated_ends 1
set eco_slew_margin   5
set eco_clear_markers 1

# Routing the ECO's own repairs took up to 7.5 ps of hold at FF (run
# four-route-02, against 1.7 ps in the block), so each round repairs
# hold to 15 ps.
set eco_hold_margin   15

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Unit bands of the floorplan check. Lanes 0 and 2 are the west pair and
# 1 and 3 the east pair. The acquisition port and pattern lock take the
# west of the field. The configuration registers drive most of their
# loads in the result unit (specification, section 17.4, from make
# four-unit-loads) and settle in the middle band east of the centre
# line, so they are held west of the east strip, as in the block.
set floorplan_bands {
    u_sequencer   {middle_band between_pairs}
    u_acquisition {west_side}
    u_lock        {west_side}
    u_config      {middle_band west_of_east_strip}
    u_pass        {middle_band}
    u_result      {east_strip}
    lanes         {row_half pair_side}
}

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

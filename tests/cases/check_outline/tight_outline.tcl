# ----------------------------------------------------------------------------
# tight_outline.tcl : core too small for one bank
# ----------------------------------------------------------------------------

set outline_cell_area   0.7
set outline_macro_area  702.2
set core_width          30.024
set core_height         29.970
set die_width           33.048
set die_height          32.130

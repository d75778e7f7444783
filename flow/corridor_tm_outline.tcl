# ----------------------------------------------------------------------------
# corridor_tm_outline.tcl : die outline, written by flow/size_outline.tcl
# ----------------------------------------------------------------------------

set outline_cell_area   8954.5
set outline_macro_area  13483.0
set core_width          237.006
set core_height         169.290
set die_width           240.030
set die_height          171.450

# ----------------------------------------------------------------------------
# corridor_tm_outline.tcl : die outline, written by flow/size_outline.tcl
# ----------------------------------------------------------------------------

set outline_cell_area   10881.9
set outline_macro_area  13483.0
set core_width          246.834
set core_height         176.310
set die_width           249.858
set die_height          178.470

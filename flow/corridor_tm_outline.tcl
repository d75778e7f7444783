# ----------------------------------------------------------------------------
# corridor_tm_outline.tcl : die outline, written by flow/size_outline.tcl
# ----------------------------------------------------------------------------

set outline_cell_area   10760.1
set outline_macro_area  13483.0
set core_width          246.078
set core_height         175.770
set die_width           249.102
set die_height          177.930

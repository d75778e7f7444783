# ----------------------------------------------------------------------------
# size_outline.tcl : die outline from the synthesized area
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design corridor_tm

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of the wanted utilization and aspect, on whole rows and sites
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# ----------------------------------------------------------------------------"
puts $out "# corridor_tm_outline.tcl : die outline, written by flow/size_outline.tcl"
puts $out "# ----------------------------------------------------------------------------"
puts $out ""
puts $out "set outline_cell_area   [format %.1f $cell_area]"
puts $out "set outline_macro_area  [format %.1f $macro_area]"
puts $out "set core_width          [format %.3f $core_width]"
puts $out "set core_height         [format %.3f $core_height]"
puts $out "set die_width           [format %.3f $die_width]"
puts $out "set die_height          [format %.3f $die_height]"
close $out

puts "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um"

# ----------------------------------------------------------------------------
# floorplan.tcl : outline, scan flops, macros, pins, taps and grid
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
source $::env(OUTLINE_FILE)
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design corridor_tm

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_right [expr {$core_margin_x + $core_width}]
set core_top   [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Signal routing stays below M8, which carries power with M9.
set_routing_layers -signal $routing_layers -clock M4-M7

# ----------------------------------------------------------------------------
# Scan flops and constraints
# ----------------------------------------------------------------------------

# The swap rebuilds every flop, so the constraints are read after it.
source flow/scan_swap.tcl
read_sdc constraints/corridor_tm_func.sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Macros, pins and taps
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/power_grid.tcl

write_db  $out/floorplan.odb
write_def $out/floorplan.def

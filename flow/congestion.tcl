# ----------------------------------------------------------------------------
# congestion.tcl : trial global route of the placed design
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/libraries.tcl
read_db $::env(PLACE_DB)
source $platform_dir/setRC.tcl

# The trial sets the quad channel width and is not kept.
set_routing_layers -signal $routing_layers -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

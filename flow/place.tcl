# ----------------------------------------------------------------------------
# place.tcl : global placement, scan chains, detailed placement
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc constraints/corridor_tm_func.sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_db  $out/global.odb
write_def $out/global.def

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db  $out/stitched.odb
write_def $out/stitched.def

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# The buffer of each port is kept through the later timing repairs, whose
# buffer removal would otherwise leave a port driving or driven by logic
# directly. Clock ports have no port buffer.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact {clk_core clk_fabric} [$bterm getName]] >= 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# ----------------------------------------------------------------------------
# Whitespace along the critical paths
# ----------------------------------------------------------------------------

# Cells on paths that would fail at the ECO revision's period get free sites
# beside them, so that later timing rounds can upsize them or add buffers
# without moving their neighbours.
estimate_parasitics -placement
set slack_limit [sta::time_ui_sta $critical_slack]
set padded {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $critical_paths -sort_by_slack] {
    if {[$path_end slack] > $slack_limit} {
        continue
    }
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq "" || [get_property $inst is_macro]} {
            continue
        }
        dict set padded [get_full_name $inst] 1
    }
}
if {[dict size $padded]} {
    set_placement_padding -instances [get_cells [dict keys $padded]] -left $critical_pad -right $critical_pad
}
puts "place: [dict size $padded] cells on critical paths padded"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db      $out/place.odb
write_def     $out/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 3
report_design_area

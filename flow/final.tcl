# ----------------------------------------------------------------------------
# final.tcl : hand-off views and extracted timing
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/corners.tcl
read_db $::env(ROUTE_DB)
source $::env(LAYOUT_OPTIONS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches from the
# database.
write_db      $out/corridor_tm.odb
write_def     $out/corridor_tm.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/corridor_tm.v

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/corridor_tm_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $out/corridor_tm.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/corridor_tm.spef
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 2
report_design_area

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Sign-off checks the slew of nets that case analysis holds still, which
# the router's timer leaves out, so the test ports are freed for this report.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance

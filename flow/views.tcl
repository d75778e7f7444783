# ----------------------------------------------------------------------------
# views.tcl : abstract, timing model and SDC for integration
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out    $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set nldm   $platform_dir/lib/NLDM

# Each corner is written in a session of its own. With several corners
# loaded, the fast view took the slow corner's clock-to-output delays.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# ----------------------------------------------------------------------------
# Timing model, or mode constraints and abstract
# ----------------------------------------------------------------------------

# A session with a mode set writes that mode's SDC, with the port delays
# resolved against the routed clock tree, and the functional one also writes
# the abstract. Otherwise the session writes the corner's timing model.
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/corridor_tm_$mode.sdc
    write_sdc $out/corridor_tm_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef $out/corridor_tm.lef
    }
} else {
    read_sdc constraints/corridor_tm_views.sdc
    set_propagated_clock [all_clocks]
    set corner_name [string tolower $corner]
    write_timing_model -library_name corridor_tm_$corner_name $out/corridor_tm_$corner_name.lib
}

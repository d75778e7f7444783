# ----------------------------------------------------------------------------
# route.tcl : global route, repair, fill and detailed route
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/corners.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc constraints/corridor_tm_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $::env(LAYOUT_OPTIONS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage here.
set_routing_layers -signal $routing_layers -clock M4-M7
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The hold margin covers the step from global-route estimates to extracted
# wires, which took 15.2 ps from a scan input of the scheduler (+10.4 ps at
# global route, -4.8 ps extracted).
set setup_margin 5
set hold_margin  20

# Case analysis holds scan_en and test_mode still, so the router's timer
# sees no slew on their buffer trees, while sign-off checks the edge into
# the held value. Both trees are repaired with the case analysis lifted.
set slew_margin 10
set held_ports [list scan_en test_mode]

global_route -start_incremental

# In a revision with a macro clock plan, each gated macro is landed on its
# target again on the global routes, by its buffer's size and Vt, and fed
# from another tree net where that is not enough.
if {[info exists ::env(MACRO_CLOCK_PLAN)]} {
    source flow/macro_clock_plan.tcl
    set plan_targets [plan_read_targets [file dirname $::env(CTS_DB)]/macro_clock_targets.tsv]
    set register_mean [plan_register_mean]
    dict for {name entry} [plan_macros] {
        lassign $entry buffer pins
        set landed [plan_land $name $buffer $pins [list [[$buffer findITerm A] getNet]] $plan_masters \
            [dict get $plan_targets $name] $register_mean 0 0]
        plan_refeed $name $buffer $pins $plan_masters [dict get $plan_targets $name] $register_mean $landed
    }
}

foreach port $held_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin
foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed routing takes most of the run, so it starts only when the global
# route closes timing to within a small share of the period.
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set setup_limit -25
set hold_limit  -5
puts "route: at global route setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
if {$worst_setup < $setup_limit || $worst_hold < $hold_limit} {
    write_db $out/global_route.odb
    error "timing at global route is too far from met for detailed routing"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this finds nothing unless the LEF
# gains them.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps placed after detailed routing can break spacing to its wires, so
# every row is filled before it. A gap takes fill of its neighbours' Vt, so
# all three flavours are offered.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Electrical repair of the held trees
# ----------------------------------------------------------------------------

# The timing repair after routing keeps the case analysis, so the held
# ports' trees get their last electrical repair here, on extracted wires.
# Fill makes way for new buffers, and the changed nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $out/electrical.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/electrical.spef
}

foreach port $held_ports {
    unset_case_analysis [get_ports $port]
}
global_route -start_incremental
remove_fillers
repair_design -slew_margin $slew_margin
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
}
detailed_route -output_drc $out/route_drc.rpt -verbose 1
file delete $out/electrical.spef

# Nets that the router left open without a violation lose their wires and
# are routed once more.
set open_nets [open_nets]
puts "route: [llength $open_nets] open nets after detailed routing"
if {[llength $open_nets]} {
    foreach name $open_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    puts "route: [llength [open_nets]] open nets after routing them again"
}
global_connect

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

repair_after_routing $platform_dir 0 5
global_connect

# On extracted wires the planned macro clocks get their last step by the Vt
# of their buffer and gates, which keeps every footprint and wire. It comes
# after the repair, whose rerouting moved some macros by up to 14 ps, and
# keeps hold on each macro's paths.
if {[info exists ::env(MACRO_CLOCK_PLAN)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
    set register_mean [plan_register_mean]
    dict for {name entry} [plan_macros] {
        lassign $entry buffer pins gates
        plan_trim $name $buffer $pins $gates [dict get $plan_targets $name] $register_mean
    }
}

write_db  $out/route.odb
write_def $out/route.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas

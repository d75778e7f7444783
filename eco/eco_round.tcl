# ----------------------------------------------------------------------------
# eco_round.tcl : one timing ECO round on the routed database
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYOUT_OPTIONS)

# Timing at the revision's core clock
set ::clock_tree_built 1
set core_period $::env(ECO_CORE_PERIOD)
read_sdc constraints/corridor_tm_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# Clock nets and the buffers and gates that drive them keep their cells and
# wires, so the tree of the base revision is kept as it is.
set clock_nets  0
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
            incr clock_cells
        }
    }
}
puts "eco: $clock_nets clock nets and $clock_cells clock cells held"

# ----------------------------------------------------------------------------
# Timing before the round
# ----------------------------------------------------------------------------

# The start's own extraction is read, because extraction here would drop the
# router's patches from the database that is written below.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set start_setup [sta::worst_slack -max]
set start_hold  [sta::worst_slack -min]
puts "eco: before the round setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps at $core_period ps"
report_timing_histogram -setup -num_bins 12

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sizing, Vt swaps and buffers on extracted wires, only where the revision's
# clock or hold needs them. A layout that already meets both margins is
# written unchanged.
set setup_margin 5
set hold_margin  5
if {$start_setup < $setup_margin || $start_hold < $hold_margin} {
    # Cells of the start database keep their places: they are held firm for
    # the legalizer, so that new and resized cells go into free sites and no
    # neighbour is pushed aside.
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held_cells [$inst getName]
        }
    }
    repair_after_routing $platform_dir $setup_margin $hold_margin

    # A held cell that the repair removed is gone from the block
    foreach name $held_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
} else {
    puts "eco: both margins met, no cell is changed in this round"
}

write_db  $out/eco.odb
write_def $out/corridor_tm.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/corridor_tm.v

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $out/corridor_tm.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/corridor_tm.spef
}
puts "eco: after the round setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at $core_period ps"
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1

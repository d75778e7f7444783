# ----------------------------------------------------------------------------
# remap_eco.tcl : functional ECO of the remap revision
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYOUT_OPTIONS)

set ::clock_tree_built 1
set core_period $::env(ECO_CORE_PERIOD)
read_sdc eco/corridor_tm_eco_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The database keeps the brackets of a register's name escaped, as the
# netlist reader gave them, and new registers are named the same way.
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "remap: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "remap: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
        lappend start_cells [$inst getName]
    }
}

# The start holds its clock tree. The hold is lifted while the patch is
# wired, since held cells and nets take no new pins, and put back after.
set held_cells {}
array set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells [$inst getName]
        set held([$inst getName]) 1
        $inst setDoNotTouch 0
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
        $net setDoNotTouch 0
    }
}
puts "remap: [llength $held_cells] held cells and [llength $held_nets] held nets at the start"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The patch lists the revision's fan-in cones of the changed registers and
# clock-gate enables, the new registers, and the pins that take the cones.
set new_cells     {}
set new_registers {}
set sinks         {}
set old_nets      {}
set patch [open $::env(REMAP_PATCH)]
while {[gets $patch line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "remap: cannot create $name ($master)"
            }
            lappend new_cells $inst
        }
        register {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
            if {$inst eq "NULL"} {
                error "remap: cannot create $name ($master)"
            }
            lappend new_cells $inst
            lappend new_registers $inst
        }
        pin {
            lassign $words - name pin net
            [find_iterm [find_inst $name] $pin] connect [net_of $net]
        }
        sink {
            lassign $words - name pin net
            set iterm [find_iterm [find_inst $name] $pin]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect [net_of $net]
            lappend sinks [find_inst $name]
        }
        "" - "#" {}
        default {
            if {![string match "#*" [lindex $words 0]]} {
                error "remap: unread patch line: $line"
            }
        }
    }
}
close $patch
puts "remap: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $sinks] pins moved"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Start cells whose outputs no longer reach a pin or a port go, and so do
# the cells that then drive only them.
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates {}
foreach net [lsort -unique $old_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend candidates [[$driver getInst] getName]
    }
}
set candidates [lsort -unique $candidates]
while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[info exists held([$inst getName])] || [[$inst getMaster] isSequential] || ![unloaded $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend next [[$iterm getInst] getName]
                }
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set candidates [lsort -unique $next]
}
set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file
puts "remap: [llength $removed] start cells removed without loads"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells it connects to,
# in passes from the start's cells inwards.
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [$peer isPlaced]} {
                    lassign [center $peer] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "remap: [llength $unplaced] new cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chains of the new registers
# ----------------------------------------------------------------------------

# A new register takes the leaf clock net and the scan enable net of the
# nearest start register that the core clock reaches without a clock gate,
# and follows the nearest start register in its chain.
set plain_registers {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [info exists held([$inst getName])] || ![[$inst getMaster] isSequential]} {
        continue
    }
    if {![string match {*$_DFF_P_} [$inst getName]] || ![string match {u_*} [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend plain_registers $inst
}
puts "remap: [llength $plain_registers] start registers on ungated leaf nets"

proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    set best_distance 1e18
    foreach other $candidates {
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

set chain_registers $plain_registers
foreach inst $new_registers {
    set neighbour [nearest $inst $plain_registers]
    [find_iterm $inst CLK] connect [[$neighbour findITerm CLK] getNet]
    [find_iterm $inst SE] connect [[$neighbour findITerm SE] getNet]

    # Insert after the nearest chain register: its successor's scan input
    # moves to the new register's output.
    set previous [nearest $inst $chain_registers]
    set output [[$previous findITerm QN] getNet]
    set successor ""
    set pending [list $output]
    set visited {}
    while {$successor eq "" && [llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend visited $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set successor $iterm
                break
            }
            set master [[$load getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                set buffered [[$load findITerm Y] getNet]
                if {$buffered ni $visited} {
                    lappend pending $buffered
                }
            }
        }
    }
    if {$successor eq ""} {
        set outputs [[$previous findITerm QN] getNet]
        if {[llength [$outputs getBTerms]] == 0} {
            error "remap: no scan successor of [$previous getName]"
        }
    }
    set feed [$successor getNet]
    [find_iterm $inst SI] connect $feed
    $successor disconnect
    $successor connect [[find_iterm $inst QN] getNet]
    puts "remap: [$inst getName] follows [$previous getName] in its chain"
    lappend chain_registers $inst
}

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# Held again once the patch is wired, with what the start held
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
puts "remap: [llength $clock_nets] clock nets held"

# ----------------------------------------------------------------------------
# Placement of the change
# ----------------------------------------------------------------------------

global_connect

# Start cells stay where they are, and fillers make room for the new cells.
# The global placer moves the new cells from their seeds, with the start's
# cells locked, before they are legalized. In trial runs that gave setup of
# -1.4 ps at global route and +26.3 ps after repair, against -116.3 ps and
# -86.1 ps with the legalizer alone.
set remap_density 0.70

remove_fillers
set locked {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -routability_driven -density $remap_density
detailed_placement

# Repair of the new logic on placed wires. The start's cells are held, so
# that only new cells are sized and only new buffers are added. The setup
# margin is 5 ps: the repair ends about 18 ps in hand with a margin of 5, 10
# or 20 ps, and a margin of 20 added 1,989 buffers to the 2,125 cells of the
# patch of Release 1.5, which took the change over the ECO budget (4.38% of
# the cells touched); a margin of 5 added 1,356.
estimate_parasitics -placement
puts "remap: placed, before repair setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
set start_free {}
foreach inst $locked {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend start_free $inst
    }
}
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst $start_free {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
puts "remap: placed, after repair setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
write_db $out/placed.odb

# A trial can stop here to judge the placement before routing.
if {[info exists ::env(REMAP_STOP_AFTER_PLACE)]} {
    puts "remap: stopped after placement"
    exit
}

# ----------------------------------------------------------------------------
# Routing and repair on extracted wires
# ----------------------------------------------------------------------------

# The patched database is routed again as a whole, as the base's route stage
# routes it. Incremental routing of the change, with the start's wires kept,
# left 316 to 405 violations after 55 rounds in the congested middle of the
# scheduler, while the whole route takes under a minute.
set_routing_layers -signal $routing_layers -clock M4-M7
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "remap: at global route setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Rows are filled again before detailed routing, as in the base flow, since
# decaps placed after it can break spacing to its wires.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

detailed_route -output_drc $out/route_drc.rpt -verbose 1

set open_nets [open_nets]
puts "remap: [llength $open_nets] open nets after detailed routing"
if {[llength $open_nets]} {
    foreach name $open_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    puts "remap: [llength [open_nets]] open nets after routing them again"
}
global_connect

set setup_margin 5
set hold_margin  5
repair_after_routing $platform_dir $setup_margin $hold_margin
global_connect
check_placement

write_db  $out/eco.odb
write_def $out/corridor_tm.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/corridor_tm.v

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $out/corridor_tm.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/corridor_tm.spef
}
puts "remap: after the change setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at $core_period ps"
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1

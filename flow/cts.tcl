# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins and timing repair
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source flow/corners.tcl
read_db $::env(PLACE_DB)
read_sdc constraints/corridor_tm_func.sdc
source $platform_dir/setRC.tcl
source $::env(LAYOUT_OPTIONS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the 32 macro clock pins on a macro tree of their
# own, which clocks the macros well ahead of the registers and costs hold
# buffers on every macro path. They are taken off here and hung on the
# register tree once it is built.
#
# In a revision whose macro clocks are gated, each macro clock pin is driven
# by a clock gate of its own, and the gate's clock pin is taken off instead:
# the gate then sits between the macro's buffer and its clock pin. Each entry
# of macro_clock_pins is the macro's name, the pin that joins the macro's
# buffer net, and the macro clock pin that sets the buffer's place.
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getName] eq "clk_core"} {
            $iterm disconnect
            lappend macro_clock_pins [list [$inst getName] $iterm $iterm]
            continue
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^ICGx} [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], neither clk_core nor a clock gate of its own"
        }
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk_core"} {
            error "clock gate [$gate getName] of [$inst getName] is not clocked from clk_core"
        }
        $gate_clock disconnect
        lappend macro_clock_pins [list [$inst getName] $gate_clock $iterm]
        lappend macro_gates [list $gate $iterm]
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk_core, [llength $macro_gates] of them through a clock gate"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, but the tree is routed on
# M4 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

set clock_buffer   BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set macro_gate_cell ICGx5_ASAP7_75t_SL

# clk_core and clk_fabric each get a tree of their own from their port.
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    {*}[clock_tree_options $clock_max_skew]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets reached from a root net through buffers and inverters, by name
proc tree_nets {root} {
    set found [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Leaf buffers, which drive register clock pins directly, and the tree net
# two levels above each. A macro fed from there with one buffer and a long
# wire lands near the registers' mean arrival, where one fed from the leaf's
# own input net came 25 to 65 ps late. A gated macro clock also passes its
# clock gate, about one tree level's delay, so it is fed one level higher.
set feed_steps [expr {[llength $macro_gates] ? 2 : 1}]
set leaves {}
dict for {name net} [tree_nets [$block findNet clk_core]] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } elseif {[$iterm getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    set feed [[$driver findITerm A] getNet]
    set chain [list $feed]
    for {set step 0} {$step < 4} {incr step} {
        set above [lindex $chain end]
        foreach iterm [$above getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set above [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$above ne [lindex $chain end]} {
            lappend chain $above
        }
    }
    set feed [lindex $chain [expr {min($feed_steps, [llength $chain] - 1)}]]
    lassign [$driver getLocation] x y
    lappend leaves [list $x $y $feed [lrange $chain 1 end]]
}
if {![llength $leaves]} {
    error "no leaf buffer found on the clk_core tree"
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# feed net of the nearest leaf buffer, so that its 25 fF pins load no
# register cluster. A macro clock gate stands between the buffer and its pin,
# beside the pin, so that the gated net is a stub.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set gated_feeds [dict create]
set by_macro [dict create]
foreach entry $macro_clock_pins {
    lassign $entry name join pin
    dict lappend by_macro $name [list $join $pin]
}
dict for {name pins} $by_macro {
    set box [[lindex $pins 0 1] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    foreach leaf $leaves {
        lassign $leaf x y feed chain
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $feed $chain]
        }
    }
    lassign $best distance feed chain
    set macro_box [[[lindex $pins 0 1] getInst] getBBox]

    set stem [regsub -all {[^A-Za-z0-9_]+} $name _]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$stem]
    set net [odb::dbNet_create $block macro_clock_$stem]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pair $pins {
        [lindex $pair 0] connect $net
    }
    if {[llength $macro_gates]} {
        dict set gated_feeds $name [list $buffer $chain [lmap pair $pins {lindex $pair 1}]]
    }
    set west [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
    if {$west} {
        set x [expr {[$macro_box xMin] - round(2.0 * $dbu)}]
    } else {
        set x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: $name clocked from [$feed getName], [format %.1f [expr {double($distance) / $dbu}]] um from its leaf"
}

# Macro clock gates beside their pins, at the pin's height, the buffer beside
# them. The gate's master is the kit's gate of the tree's Vt, sized for the
# macro pin's load.
if {[llength $macro_gates]} {
    set gate_master [[ord::get_db] findMaster $macro_gate_cell]
    foreach pair $macro_gates {
        lassign $pair gate pin
        $gate swapMaster $gate_master
        set box [$pin getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro_box [[$pin getInst] getBBox]
        set width [[$gate getMaster] getWidth]
        if {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMin] - round(1.2 * $dbu) - $width}]
        } else {
            set x [expr {[$macro_box xMax] + round(1.2 * $dbu)}]
        }
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
    }
    puts "cts: [llength $macro_gates] macro clock gates placed beside their pins as $macro_gate_cell"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean register clock arrival.
set ::clock_tree_built 1
read_sdc constraints/corridor_tm_func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Feeds of the gated macro clocks
# ----------------------------------------------------------------------------

# The gate's delay and the feed's wire vary from macro to macro, so each gated
# macro's buffer is fed from the tree net that brings its clock pins nearest
# the registers' mean arrival at the slow corner on estimated wires. The
# candidates are the nets one to four levels above the macro's leaf, which lie
# 30 to 90 ps apart, and the tree nets whose driver stands near the macro's
# buffer. A net whose wire slows the buffer's input past the slowest of the
# released revisions' macro buffers (163 ps extracted) is passed over, except
# the released level.
set feed_slew_limit 150
set feed_radius     60               ;# um from the macro's buffer
set feed_nearby     24
proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

if {[dict size $gated_feeds]} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        set total [expr {$total + [rise_arrival $pin]}]
        incr count
    }
    set register_mean [expr {$total / $count}]
    puts [format "cts: mean register clock arrival %.1f ps over %d registers" $register_mean $count]

    # Tree nets driven by a buffer, by the place of their driver
    set tree_drivers {}
    dict for {net_name net} [tree_nets [$block findNet clk_core]] {
        if {[string match "macro_clock_*" $net_name]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend tree_drivers [list $net $x $y]
            }
        }
    }

    dict for {name entry} $gated_feeds {
        lassign $entry buffer chain pins
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] buffer_x buffer_y
        set nearby {}
        foreach driver $tree_drivers {
            lassign $driver net x y
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$distance <= $feed_radius * $dbu && $net ni $chain} {
                lappend nearby [list $distance $net]
            }
        }
        set candidates $chain
        foreach near [lrange [lsort -integer -index 0 $nearby] 0 [expr {$feed_nearby - 1}]] {
            lappend candidates [lindex $near 1]
        }
        dict set feed_candidates $name $candidates
        set best ""
        foreach candidate $candidates {
            $input disconnect
            $input connect $candidate
            estimate_parasitics -placement
            set sum 0.0
            foreach iterm $pins {
                set sum [expr {$sum + [rise_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]}]
            }
            set offset [expr {$sum / [llength $pins] - $register_mean}]
            set slew [get_property [get_pins "[$buffer getName]/A"] slew_max]
            if {$candidate ne [lindex $chain 0] && $slew > $feed_slew_limit} {
                continue
            }
            if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
                set best [list $candidate $offset]
            }
        }
        lassign $best candidate offset
        $input disconnect
        $input connect $candidate
        puts [format "cts: %s fed from %s, %+.1f ps from the registers' mean" $name [$candidate getName] $offset]
    }
    estimate_parasitics -placement

    # A revision with a macro clock plan gives each gated macro a target
    # arrival from its worst paths in and out, and lands it there by its feed
    # and its buffer's size and Vt.
    if {[info exists ::env(MACRO_CLOCK_PLAN)]} {
        source flow/macro_clock_plan.tcl
        set plan_macros [plan_macros]
        set targets [plan_targets $plan_macros $register_mean $out/macro_clock_targets.tsv]
        dict for {name entry} $plan_macros {
            lassign $entry buffer pins
            plan_land $name $buffer $pins [dict get $feed_candidates $name] $plan_masters \
                [dict get $targets $name] $register_mean $plan_slew_limit 1
        }
        estimate_parasitics -placement
    }
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both loaded.
# The hold margin covers the step from estimated to extracted wires.
set setup_margin 10
set hold_margin  15

# Case analysis holds scan_en constant, which hides the slew of its buffer
# tree from the electrical repair, so that repair runs without it. The slew
# margin covers the step from estimated to extracted wires, which raised the
# slowest scan_en leaves by 15%.
# The macro clock gates of a revision that has them take test_mode at their
# test enable, along the whole macro band, and that net is repaired without
# its case analysis too.
set slew_margin 15
set held_ports [list scan_en]
if {[llength $macro_gates]} {
    lappend held_ports test_mode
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

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate through a buffer tree of its
# own, built by the electrical repair.
set scan_nets [tree_nets [$block findNet scan_en]]
set widest 0
dict for {name net} $scan_nets {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
puts "cts: scan_en tree of [dict size $scan_nets] nets, widest fanout $widest"

write_db  $out/cts.odb
write_def $out/cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 2
report_design_area

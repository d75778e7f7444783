# ----------------------------------------------------------------------------
# macro_clock_plan.tcl : target arrivals of the gated macro clocks
# ----------------------------------------------------------------------------

# Each gated macro gets a target clock arrival, as an offset from the
# registers' mean at the slow corner. A macro whose worst paths in and out
# both keep plan_slack_free of slack stays at the mean. Otherwise its clock
# moves to the point where its worst path in and its worst path out have
# equal slack, by at most plan_skew_limit, since every ps of skew is also
# taken from the hold slack on the other side at the fast corner.
set plan_slack_free  60
set plan_skew_limit  60

# A bank launches the dequeue loop into the head register, whose budget
# allows the bank's clock 30 ps after the register's, so no bank is planned
# later than that.
set plan_bank_late   30
set plan_feeds       6

# A macro far from the tree net that brings it early enough needs a long
# feed wire. Its slew at the buffer's input may reach 220 ps on estimated
# wires, well inside the cells' 320 ps, since no register clock pin sees it.
set plan_slew_limit  220

# Buffers that may drive a macro's gates, by size and Vt. The arrival steps
# between them fill the gaps between the tree nets that can feed a macro.
set plan_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    foreach vt {L R SL} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
        if {$master ne "NULL"} {
            lappend plan_masters $master
        }
    }
}

proc plan_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Mean arrival at the clock pins of the core clock's registers
proc plan_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk_core" ni $clocks} {
            continue
        }
        set total [expr {$total + [plan_arrival $pin]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Gated macros, each with the buffer in front of its gates and its clock pins
proc plan_macros {} {
    set block [ord::get_db_block]
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set buffer ""
        set pins {}
        set gates {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal] || ![regexp {^ICGx} [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                set gate_net [[[$driver getInst] findITerm CLK] getNet]
                foreach source [$gate_net getITerms] {
                    if {[$source isOutputSignal] && [string match "macro_clock_buffer_*" [[$source getInst] getName]]} {
                        set buffer [$source getInst]
                    }
                }
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend gates [$driver getInst]
            }
        }
        if {$buffer ne ""} {
            dict set macros [$inst getName] [list $buffer $pins $gates]
        }
    }
    return $macros
}

proc plan_offset {pins register_mean} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [plan_arrival [get_pins $pin]]}]
    }
    return [expr {$sum / [llength $pins] - $register_mean}]
}

# Worst setup slack (ps) of the paths that match the arguments
proc plan_worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Target offset of each gated macro from its worst paths, written to a table
proc plan_targets {macros register_mean file} {
    global plan_slack_free plan_skew_limit plan_bank_late
    set targets [dict create]
    set table [open $file w]
    puts $table "# macro\tslack_in_ps\tslack_out_ps\toffset_ps\ttarget_ps"
    dict for {name entry} $macros {
        lassign $entry buffer pins
        set offset [plan_offset $pins $register_mean]
        set cell [get_cells $name]
        set slack_in  [plan_worst_slack -to $cell]
        set slack_out [plan_worst_slack -from $cell]
        if {$slack_in eq "" || $slack_out eq ""} {
            error "macro $name has no timed path in or out"
        }
        if {min($slack_in, $slack_out) >= $plan_slack_free} {
            set target 0.0
        } else {
            set target [expr {$offset + ($slack_out - $slack_in) / 2.0}]
            set late [expr {[string match "fakeram*" [get_property [get_lib_cells -of_objects $cell] name]] \
                ? $plan_bank_late : $plan_skew_limit}]
            set target [expr {max(-$plan_skew_limit, min($late, round($target)))}]
        }
        dict set targets $name $target
        puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $slack_in $slack_out $offset $target]
        puts [format "macro_clock_plan: %s in %+.1f out %+.1f ps, now %+.1f, target %+.1f ps from the registers' mean" \
            $name $slack_in $slack_out $offset $target]
    }
    close $table
    return $targets
}

proc plan_read_targets {file} {
    set targets [dict create]
    set table [open $file]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 5} {
            error "cannot read the macro clock targets line '$line'"
        }
        dict set targets [lindex $fields 0] [lindex $fields 4]
    }
    close $table
    return $targets
}

# Feeds the macro's buffer from each candidate net and tries each candidate
# master on the plan_feeds best, keeping the pair that lands nearest the target. A
# feed whose wire slows the buffer's input past slew_limit is passed over,
# except the first candidate. Each feed change is estimated again when
# estimate is set, and left to the router's estimate otherwise.
proc plan_land {name buffer pins feeds masters target register_mean slew_limit estimate} {
    global plan_feeds
    set input [$buffer findITerm A]
    set buffer_pin [get_pins "[$buffer getName]/A"]
    set ranked {}
    foreach feed $feeds {
        if {[llength $feeds] > 1} {
            $input disconnect
            $input connect $feed
            if {$estimate} {
                estimate_parasitics -placement
            }
        }
        set offset [plan_offset $pins $register_mean]
        if {$feed ne [lindex $feeds 0] && [get_property $buffer_pin slew_max] > $slew_limit} {
            continue
        }
        lappend ranked [list [expr {abs($offset - $target)}] $feed]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$plan_feeds - 1}]] {
        set feed [lindex $entry 1]
        if {[llength $feeds] > 1} {
            $input disconnect
            $input connect $feed
            if {$estimate} {
                estimate_parasitics -placement
            }
        }
        foreach master $masters {
            $buffer swapMaster $master
            set offset [plan_offset $pins $register_mean]
            if {$best eq "" || abs($offset - $target) < abs([lindex $best 2] - $target)} {
                set best [list $feed $master $offset]
            }
        }
    }
    lassign $best feed master offset
    if {[$input getNet] ne $feed} {
        $input disconnect
        $input connect $feed
    }
    $buffer swapMaster $master
    puts [format "macro_clock_plan: %s on %s by %s, %+.1f ps from the registers' mean, %+.1f ps from its target" \
        $name [$feed getName] [$master getName] $offset [expr {$offset - $target}]]
    return $best
}

# Last step on extracted wires, which must keep every footprint and wire:
# the Vt of the macro's buffer and of its clock gates, taken together. It
# follows the repair, so a choice that leaves a path in or out of the macro
# under plan_hold_floor of hold slack, or a path in, out or into its gates'
# enables under plan_setup_floor of setup slack, is passed over. A slower
# gate takes time from its own enable, which no other step sees.
set plan_hold_floor  2
set plan_setup_floor 20

proc plan_hold_slack {cell} {
    set worst ""
    foreach side {-to -from} {
        foreach path_end [find_timing_paths $side $cell -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc plan_setup_slack {cell gates} {
    set enables [lmap gate $gates {get_pins "[$gate getName]/ENA"}]
    set worst ""
    foreach side [list [list -to $cell] [list -from $cell] [list -to $enables]] {
        foreach path_end [find_timing_paths {*}$side -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc plan_swap_vt {inst vt} {
    set stem [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
    $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_$vt]
}

proc plan_trim {name buffer pins gates target register_mean} {
    global plan_hold_floor plan_setup_floor
    set cell [get_cells $name]
    set kept [list [regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] ""] \
        [regsub {^.*_ASAP7_75t_} [[[lindex $gates 0] getMaster] getName] ""]]
    set best ""
    foreach buffer_vt {L R SL} {
        plan_swap_vt $buffer $buffer_vt
        foreach gate_vt {L R SL} {
            foreach gate $gates {
                plan_swap_vt $gate $gate_vt
            }
            set offset [plan_offset $pins $register_mean]
            set hold [plan_hold_slack $cell]
            set setup [plan_setup_slack $cell $gates]
            if {[list $buffer_vt $gate_vt] ne $kept && (($hold ne "" && $hold < $plan_hold_floor)
                    || ($setup ne "" && $setup < $plan_setup_floor))} {
                continue
            }
            if {$best eq "" || abs($offset - $target) < abs([lindex $best 2] - $target)} {
                set best [list $buffer_vt $gate_vt $offset $hold $setup]
            }
        }
    }
    lassign $best buffer_vt gate_vt offset hold setup
    plan_swap_vt $buffer $buffer_vt
    foreach gate $gates {
        plan_swap_vt $gate $gate_vt
    }
    puts [format "macro_clock_plan: %s buffer %s, gates %s Vt, %+.1f ps from the registers' mean, %+.1f ps from its target, setup %+.1f ps, hold %+.1f ps" \
        $name [[$buffer getMaster] getName] $gate_vt $offset [expr {$offset - $target}] $setup $hold]
}

# A macro that its buffer's size and Vt leave more than plan_refeed_limit
# from its target on the global routes is fed again from a clock tree net
# near its buffer. Each of the plan_refeed_count nearest tree nets within
# plan_refeed_radius um is judged on its own incremental global route, and
# the feed that lands nearest the target is kept. The feeds chosen after the
# clock tree rest on placement estimates, which can misjudge a long tree net
# by tens of ps. A bank's buffer stands at its clock pin in the macro band,
# where no tree buffer lies within 60 um, so the radius is 120 um.
set plan_refeed_limit  8
set plan_refeed_radius 120
set plan_refeed_count  12

proc plan_tree_drivers {} {
    set drivers {}
    set queue [list [[ord::get_db_block] findNet clk_core]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match "macro_clock_*" [$net getName]]} {
                    lassign [$inst getLocation] x y
                    lappend drivers [list $net $x $y]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $drivers
}

proc plan_refeed {name buffer pins masters target register_mean landed} {
    global plan_refeed_limit plan_refeed_radius plan_refeed_count plan_slew_limit
    if {abs([lindex $landed 2] - $target) <= $plan_refeed_limit} {
        return $landed
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set input [$buffer findITerm A]
    set buffer_pin [get_pins "[$buffer getName]/A"]
    lassign [$buffer getLocation] buffer_x buffer_y
    set nearby {}
    foreach driver [plan_tree_drivers] {
        lassign $driver net x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance <= $plan_refeed_radius * $dbu && $net ne [$input getNet]} {
            lappend nearby [list $distance $net]
        }
    }
    set best $landed
    foreach near [lrange [lsort -integer -index 0 $nearby] 0 [expr {$plan_refeed_count - 1}]] {
        set feed [lindex $near 1]
        $input disconnect
        $input connect $feed
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
        if {[get_property $buffer_pin slew_max] > $plan_slew_limit} {
            continue
        }
        set trial [plan_land $name $buffer $pins [list $feed] $masters $target $register_mean 0 0]
        if {abs([lindex $trial 2] - $target) < abs([lindex $best 2] - $target)} {
            set best $trial
        }
    }
    lassign $best feed master offset
    $input disconnect
    $input connect $feed
    $buffer swapMaster $master
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    puts [format "macro_clock_plan: %s fed again from %s by %s, %+.1f ps from its target" \
        $name [$feed getName] [$master getName] [expr {$offset - $target}]]
    return $best
}

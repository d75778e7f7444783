# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight chains by location, one clock each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

# Follows the clock net back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

array set domain {}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk_core clk_fabric}} {
            error "scan flop [$inst getName] is clocked from '$port', not a clock port"
        }
        set domain([$inst getName]) $port
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose data comes from a flop of the other clock or from a reset port,
# through at most a few inverters or buffers, is a synchronizer's first stage.
# A chain must not end on one, because its scan output would then feed a
# clock crossing.
proc data_source {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

array set first_stage {}
foreach inst $flops {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && [string match rst_* $source]} {
        set first_stage([$inst getName]) 1
    } elseif {$kind eq "flop" && $domain($source) ne $domain([$inst getName])} {
        set first_stage([$inst getName]) 1
    }
}
puts "scan: [array size first_stage] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain climbs the west half of its stripe and comes down the east half,
# snaking across bands of rows, so both its ends lie near the south edge.
proc snake {insts descending} {
    set band [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        if {$descending} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc order_stripe {insts} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west 0] [snake $east 1]
}

# Core flops are cut into stripes of equal count from west to east.
set core_flops {}
set fabric_flops {}
foreach inst $flops {
    if {$domain([$inst getName]) eq "clk_core"} {
        lappend core_flops [list [lindex [centre $inst] 0] $inst]
    } else {
        lappend fabric_flops $inst
    }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]

# Core chains take the scan ports in the order of their pins along the south edge.
set core_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain == $fabric_chain} {
        continue
    }
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend core_ports [list [[$pin getBBox] xMin] $chain]
}
set core_ports [lmap item [lsort -integer -index 0 $core_ports] { lindex $item 1 }]

array set chain_flops {}
set count [llength $core_flops]
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
    set first [expr {$stripe * $count / $core_chains}]
    set last  [expr {($stripe + 1) * $count / $core_chains - 1}]
    set chain_flops([lindex $core_ports $stripe]) [order_stripe [lrange $core_flops $first $last]]
}
set chain_flops($fabric_chain) [order_stripe $fabric_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

foreach chain [lsort -integer [array names chain_flops]] {
    set order $chain_flops($chain)
    if {![llength $order]} {
        error "scan chain $chain has no flops"
    }

    # Move a synchronizer first stage away from the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set spot $end} {$spot >= 0 && [info exists first_stage([[lindex $order $spot] getName])]} {incr spot -1} {}
    if {$spot < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    if {$spot != $end} {
        set keep [lindex $order $spot]
        set order [lreplace $order $spot $spot]
        lappend order $keep
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low; the port moves to the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            error "scan_out\[$chain\] drives [$inst getName]"
        }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old
    $scan_out connect $previous
    puts "scan: chain $chain holds [llength $order] flops, ends on [[lindex $order end] getName]"
}

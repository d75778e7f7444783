# ----------------------------------------------------------------------------
# scan_swap.tcl : flops to scan flops, clock gates to scan enable
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# SDFH has the pins and output polarity of DFFHQN plus SE and SI, so each flop
# is rebuilt under its own name with the same connections. SI is joined when
# the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low. They must pass
# the clock while the chains shift, so their SE follows scan_en. Gates placed
# in the RTL keep their own test enable.
set rewired 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied 1
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
                set tied 0
            }
        }
        if {[llength [$net getBTerms]]} {
            set tied 0
        }
    }
    if {$tied} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr rewired
    }
}
puts "scan: $rewired clock gates take scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}

# ----------------------------------------------------------------------------
# checks.tcl : constraints, macros and supplies of a placed design
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
source flow/libraries.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every query of the mode files is watched while they are read. A pattern
# that finds nothing, without -quiet, is a fault, since the constraint it
# feeds is lost or narrowed.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::watched_QUERY {*}$args]]
        if {"-quiet" ni $args && "-of_objects" ni $args && "-filter" ni $args && [llength $args]} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [uplevel 1 [list ::watched_QUERY -quiet {*}$options $pattern]]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}

foreach mode {shift func} {
    set unmatched {}
    source constraints/corridor_tm_$mode.sdc
    foreach miss $unmatched {
        lappend faults "$mode: $miss matches nothing"
    }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::watched_$query ::$query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and ports
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops
}
foreach line [split $setup_report "\n"] {
    if {[regexp {There (is|are) ([0-9]+) (.*)\.} $line -> verb count what] && $count > 0} {
        lappend faults "func: $count $what"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    puts "flow checks: [llength $faults] faults"
    exit 1
}
puts "flow checks: clean"

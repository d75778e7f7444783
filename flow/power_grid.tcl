# ----------------------------------------------------------------------------
# power_grid.tcl : rails, straps, macro grid and M9 supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit's RC values give M8 and M9 no resistance, which stops the drop
# analysis, so the extraction rules' sheet values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Top strap lattices
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Macro columns, stacked macros merged
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {[llength $columns] && $left < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
    } else {
        lappend columns $span
    }
}
set narrowest [expr {double([tcl::mathfunc::min {*}[lmap column $columns {expr {[lindex $column 1] - [lindex $column 0]}}]]) / $dbu}]

# A macro's M6 reaches M8 only through M7 straps above its own footprint.
# Without one, a column is fed sideways along M6 from its neighbour's strap,
# which put the worst static drop at the east tables. The M7 pitch is
# therefore the largest that still puts a whole VSS and VDD pair, with one
# track to spare on each side, inside the narrowest column.
set m7_track [expr {double([[[ord::get_db_tech] findLayer M7] getPitchX]) / $dbu}]
set m7_pair  [expr {3 * $m7_width}]
set m7_most  [expr {$narrowest - $m7_pair - 2 * $m7_track}]

# Each lattice is spread evenly over the die, half a pitch in from both
# ends, and its offset is that of the first VSS centre from the core edge.
proc lattice {extent most width spacing die_start core_start} {
    global dbu
    set count  [expr {int(ceil($extent / $most))}]
    set pitch  [expr {floor($dbu * $extent / $count) / $dbu}]
    set pair   [expr {2 * $width + $spacing}]
    set offset [expr {$die_start + ($pitch - $pair + $width) / 2.0 - $core_start}]
    return [list $pitch [format %.3f $offset] $count]
}

# M8 carries no signal, so it takes straps at half the top pitch, which
# halves the run down each M7 strap to the nearest M8.
set top_space  1.000
set m8_most    [expr {$top_pitch / 2}]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
lassign [lattice $die_width  $m7_most   $m7_width  $m7_width  $die_left   $core_left]   m7_pitch m7_offset m7_count
lassign [lattice $die_height $m8_most   $top_width $top_space $die_bottom $core_bottom] m8_pitch m8_offset m8_count
lassign [lattice $die_width  $top_pitch $top_width $top_space $die_left   $core_left]   m9_pitch m9_offset m9_count
puts "power grid: [llength $columns] macro columns, narrowest [format %.3f $narrowest] um"
puts "power grid: M7 $m7_count pairs at $m7_pitch um, M8 $m8_count at $m8_pitch um, M9 $m9_count at $m9_pitch um"

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width $top_width -spacing $top_space -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $top_width -spacing $top_space -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# M6 reaches M8 only through the M7 straps, since the via stack cannot
# skip a layer. Default via arrays on V6 and V8 break the spacing rules, so
# their cut pitch is given.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their full width, joined by
# M5 straps that the M6 grid above picks up.
define_pdn_grid -name macro_grid -macro -cells {fakeram_256x64 fakeregfile_128x64} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro_grid -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

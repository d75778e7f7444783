# ----------------------------------------------------------------------------
# macros.tcl : descriptor banks and bearer tables in the north band
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Find the macros by master and instance name
# ----------------------------------------------------------------------------

array set bank  {}
array set table {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
        set bank($index) $name
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_([a-z]+)_table([0-9]?)[./]} $name -> kind index]} {
        set table($kind$index) $name
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[array size bank] != 16 || [array size table] != 8} {
    error "expected 16 banks and 8 tables, found [array size bank] and [array size table]"
}
foreach kind {tail0 tail1 timer deficit head0 head1 quantum0 quantum1} {
    if {![info exists table($kind)]} {
        error "no bearer table $kind"
    }
}

set bank_width   16.720
set bank_height  42.000
set table_width  8.360
set table_height 33.600

# The banks' M4 obstructions cover them whole and count as wide metal, so
# neighbouring banks keep the wide spacing apart, along a row and in a
# stack. Abutted quads 20 nm apart and stacked banks that touched left the
# router spacing and corner markers at the seams.
set tech       [ord::get_db_tech]
set m4         [$tech findLayer M4]
set bank_gap   [expr {double([$m4 getSpacing [expr {round($bank_width * $dbu)}] 0]) / $dbu}]
set bank_gap_y [expr {ceil($bank_gap / $macro_grid_y - 1e-6) * $macro_grid_y}]

# M5 track lattice, in database units
set m5_tracks [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_pitch

# Origins go up to the next grid step in x and down in y, so that no macro
# overlaps its west neighbour or leaves the core at the top. Returns the x used.
proc put {name x y orientation} {
    global macro_grid_x macro_grid_y
    set x [expr {ceil($x / $macro_grid_x - 1e-6) * $macro_grid_x}]
    set y [expr {floor($y / $macro_grid_y + 1e-6) * $macro_grid_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    return $x
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# The bank quads share what the table groups and their channels leave.
# The timer, deficit and quantum columns, which no channel follows, keep one
# M5 pitch of room east of them for the shift onto the track lattice below.
set shift_room   [expr {double($track_pitch) / $dbu}]
set fixed_width  [expr {4 * 2 * $bank_width + 5 * $table_width + 3 * $table_channel + 3 * $bank_gap + 3 * $shift_room}]
set snap_loss    [expr {12 * $macro_grid_x}]
set quad_channel [expr {($core_right - $core_left - $fixed_width - $snap_loss) / 4.0}]
if {$quad_channel < $quad_channel_min} {
    error "core is [format %.1f [expr {$core_right - $core_left}]] um wide, leaving [format %.2f $quad_channel] um for each quad channel"
}
puts "macros: quad channel [format %.2f $quad_channel] um, table channel $table_channel um"

set top_row    [expr {$core_top - $table_height}]
set second_row [expr {$core_top - 2 * $table_height}]

# ----------------------------------------------------------------------------
# West tables: tail column and timer, pins facing each other
# ----------------------------------------------------------------------------

set x [put $table(tail0) $core_left $top_row MY]
put $table(tail1) $x $second_row MY

set x [put $table(timer) [expr {$x + $table_width + $table_channel}] $top_row R0]

# ----------------------------------------------------------------------------
# Bank quads, left column mirrored so both columns face the channel
# ----------------------------------------------------------------------------

set upper_bank_y [expr {floor(($core_top - $bank_height) / $macro_grid_y + 1e-6) * $macro_grid_y}]
set lower_bank_y [expr {$upper_bank_y - $bank_gap_y - $bank_height}]
set x [expr {$x + $table_width + $shift_room}]
set quad_channels {}
for {set quad 0} {$quad < 4} {incr quad} {
    if {$quad > 0} {
        set x [expr {$x + $bank_gap}]
    }
    set index [expr {4 * $quad}]
    set x [put $bank($index) $x $upper_bank_y MY]
    put $bank([expr {$index + 2}]) $x $lower_bank_y MY
    set right_x [put $bank([expr {$index + 1}]) [expr {$x + $bank_width + $quad_channel}] $upper_bank_y R0]
    put $bank([expr {$index + 3}]) $right_x $lower_bank_y R0
    lappend quad_channels [list [expr {$x + $bank_width}] $right_x]
    set x [expr {$right_x + $bank_width}]
}

# ----------------------------------------------------------------------------
# East tables: deficit, head column and quantum column
# ----------------------------------------------------------------------------

set east_channel_left $x
set x [put $table(deficit) [expr {$x + $table_channel}] $top_row R0]

set x [put $table(head0) [expr {$x + $table_width + $shift_room}] $top_row MY]
put $table(head1) $x $second_row MY

set x [put $table(quantum0) [expr {$x + $table_width + $table_channel}] $top_row R0]
put $table(quantum1) $x $second_row R0

# ----------------------------------------------------------------------------
# Table pins between M5 tracks
# ----------------------------------------------------------------------------

# The tables' M4 pins are 24 nm squares on the pin edge, their own supply
# stripes start 48 nm inside it, and their M4 obstruction 100 nm inside.
# Where an M5 track crossed a pin, or ran just inside the edge, the router
# dropped a V4 there whose M4 reached a stripe, which gave hundreds of shorts
# and spacing markers on the R0 tables. Every table is therefore moved east
# by less than one track pitch, so that its pin column sits midway between
# two tracks, and V4 is barred between the pins and the obstruction.
proc inst_of {name} {
    global block
    return [$block findInst $name]
}

set master [[inst_of $table(timer)] getMaster]
set width  [$master getWidth]
set pin_boxes {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pin_boxes [$mterm getBBox]
    }
}
set pin_left   [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]]
set pin_right  [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]
set pin_centre [expr {($pin_left + $pin_right) / 2}]
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
        set obstruction_left [$box xMin]
    }
}

set v4 [$tech findLayer V4]
foreach kind {tail0 tail1 timer deficit head0 head1 quantum0 quantum1} {
    set inst [inst_of $table($kind)]
    set orientation [$inst getOrient]
    set box    [$inst getBBox]
    set left   [$box xMin]
    set bottom [$box yMin]
    set top    [$box yMax]
    if {$orientation eq "R0"} {
        set centre [expr {$left + $pin_centre}]
    } else {
        set centre [expr {$left + $width - $pin_centre}]
    }
    set shift [expr {($track_origin + $track_pitch / 2 - $centre) % $track_pitch}]
    set left  [expr {$left + $shift}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $table($kind) -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]] -orientation $orientation -exact

    set centre [expr {$centre + $shift}]
    set first  [expr {$centre - ($pin_right - $pin_left) / 2 - $track_origin}]
    set last   [expr {$centre + ($pin_right - $pin_left) / 2 - $track_origin}]
    if {$first / $track_pitch != $last / $track_pitch || $first % $track_pitch == 0} {
        error "an M5 track crosses the pins of [$inst getName] at x [expr {double($left) / $dbu}]"
    }

    if {$orientation eq "R0"} {
        odb::dbObstruction_create $block $v4 [expr {$left + $pin_right}] $bottom [expr {$left + $obstruction_left}] $top
    } else {
        odb::dbObstruction_create $block $v4 [expr {$left + $width - $obstruction_left}] $bottom [expr {$left + $width - $pin_right}] $top
    }
    puts "macros: $kind moved [format %.3f [expr {double($shift) / $dbu}]] um east to x [format %.3f [expr {double($left) / $dbu}]]"
}

proc left_edge {name} {
    global dbu
    return [expr {double([[[inst_of $name] getBBox] xMin]) / $dbu}]
}
set west_channel_left  [expr {[left_edge $table(tail0)] + $table_width}]
set west_channel_right [left_edge $table(timer)]
set east_channel_right [left_edge $table(deficit)]
set head_channel_left  [expr {[left_edge $table(head0)] + $table_width}]
set head_channel_right [left_edge $table(quantum0)]

# ----------------------------------------------------------------------------
# Soft blockages in the channels
# ----------------------------------------------------------------------------

# The channels carry the bank read and write buses on M4 to M7. Global
# placement keeps logic out of them, and only legalization and repair may use
# their rows, so tracks stay free for the buses.
proc soft_blockage {left bottom right top} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

set bank_bottom  $lower_bank_y
set table_bottom [expr {$core_top - 2 * $table_height}]
foreach channel $quad_channels {
    lassign $channel left right
    soft_blockage $left $bank_bottom $right $core_top
}
soft_blockage $west_channel_left $table_bottom $west_channel_right $core_top
soft_blockage $head_channel_left $table_bottom $head_channel_right $core_top
soft_blockage $east_channel_left [expr {$core_top - $table_height}] $east_channel_right $core_top

# Macros stay where they are put
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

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
set fixed_width  [expr {4 * 2 * $bank_width + 5 * $table_width + 3 * $table_channel}]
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
set west_channel_left [expr {$x + $table_width}]

set x [put $table(timer) [expr {$x + $table_width + $table_channel}] $top_row R0]
set west_channel_right $x

# ----------------------------------------------------------------------------
# Bank quads, left column mirrored so both columns face the channel
# ----------------------------------------------------------------------------

set x [expr {$x + $table_width}]
set quad_channels {}
for {set quad 0} {$quad < 4} {incr quad} {
    set index [expr {4 * $quad}]
    set x [put $bank($index) $x [expr {$core_top - $bank_height}] MY]
    put $bank([expr {$index + 2}]) $x [expr {$core_top - 2 * $bank_height}] MY
    set right_x [put $bank([expr {$index + 1}]) [expr {$x + $bank_width + $quad_channel}] [expr {$core_top - $bank_height}] R0]
    put $bank([expr {$index + 3}]) $right_x [expr {$core_top - 2 * $bank_height}] R0
    lappend quad_channels [list [expr {$x + $bank_width}] $right_x]
    set x [expr {$right_x + $bank_width}]
}

# ----------------------------------------------------------------------------
# East tables: deficit, head column and quantum column
# ----------------------------------------------------------------------------

set east_channel_left $x
set x [put $table(deficit) [expr {$x + $table_channel}] $top_row R0]
set east_channel_right $x

set x [put $table(head0) [expr {$x + $table_width}] $top_row MY]
put $table(head1) $x $second_row MY
set head_channel_left [expr {$x + $table_width}]

set x [put $table(quantum0) [expr {$x + $table_width + $table_channel}] $top_row R0]
put $table(quantum1) $x $second_row R0
set head_channel_right $x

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

set bank_bottom  [expr {$core_top - 2 * $bank_height}]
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

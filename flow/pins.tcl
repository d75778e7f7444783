# ----------------------------------------------------------------------------
# pins.tcl : port edges by interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# A revision that must keep the released pins takes each signal pin's layer,
# shape and place from the released floorplan instead of placing them, since
# the placer's result follows the netlist.
if {[info exists ::env(PIN_PLACES_DEF)]} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set stream [open $::env(PIN_PLACES_DEF)]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $::env(PIN_PLACES_DEF)"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n +- [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
                $entry -> name layer_name x1 y1 x2 y2 x y]} {
            error "pin entry not understood in $::env(PIN_PLACES_DEF): [string range $entry 0 80]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "released pin $name is not a port of the netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no pin in $::env(PIN_PLACES_DEF)"
        }
    }
    puts "pins: $copied pins placed as in $::env(PIN_PLACES_DEF)"
    return
}

set die_mid [expr {$die_width / 2.0}]
set clock_low  [expr {$die_mid - $clock_pin_span / 2.0}]
set clock_high [expr {$die_mid + $clock_pin_span / 2.0}]

# West: PDCP enqueue and discard report
set_io_pin_constraint -pin_names [port_names {pdcp_* discard_*}] -region left:*

# East: RLC dequeue and MAC grant
set_io_pin_constraint -pin_names [port_names {rlc_* mac_*}] -region right:*

# South centre: clocks and resets
set_io_pin_constraint -pin_names [port_names {clk_core clk_fabric rst_core_n rst_fabric_n}] -region bottom:$clock_low-$clock_high

# South: configuration and test
set_io_pin_constraint -pin_names [port_names {ahb_* scan_* test_mode}] -region bottom:*

place_pins -hor_layers $horizontal_pins -ver_layers $vertical_pins -corner_avoidance 2.0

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

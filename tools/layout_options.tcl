# ----------------------------------------------------------------------------
# layout_options.tcl : router options beyond OpenROAD's commands
# ----------------------------------------------------------------------------

# Bound on all skew of a clock tree. Without it the tree builder spends skew
# on data paths, which moves the port registers off the mean arrival.
proc clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Extraction keeps its result where the router left shorts, so that a route
# with violations still gets extracted timing. The violations are counted by
# the routing check.
proc extraction_options {} {
    return [list -allow_connection_faults]
}

# Nets that the router's own wiring check finds open. The detailed router
# can leave a net open without counting a violation for it.
proc open_nets {} {
    with_output_to_variable report {check_wiring -verbose}
    set names {}
    foreach line [split $report "\n"] {
        if {[regexp {^Open (\S+) } $line -> name] && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Repair on extracted wires after detailed routing. Port delays count from
# the mean clock arrival, which moves once the clock nets are routed, so a
# port path can lose hold slack that global routing showed.
proc repair_after_routing {platform_dir setup_margin hold_margin} {
    repair_routed_timing -rounds 2 \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]]
}

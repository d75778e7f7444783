# ----------------------------------------------------------------------------
# macro_clocks.tcl : clock arrivals at the macros and the registers
# ----------------------------------------------------------------------------

source flow/corridor_tm_settings.tcl
set_thread_count $thread_count
set corner $::env(REPORT_CORNER)
set nldm   $platform_dir/lib/NLDM

# One corner a session, as for the views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/corridor_tm_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# A pin that no clock reaches, such as one held by case analysis, has none.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || [string match -nocase "*n*" $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set register_arrivals {}
set unclocked 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fake*" [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {"clk_core" ni $names} {
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        incr unclocked
        continue
    }
    lappend register_arrivals $value
}
lassign [spread $register_arrivals] first mean last
puts [format "macro_clocks: %s registers on clk_core %d, arrival min %.1f mean %.1f max %.1f ps, %d without an arrival" \
    $corner [llength $register_arrivals] $first $mean $last $unclocked]
set register_mean $mean

# Each macro clock pin against the registers' mean, and the delay of the
# gate in front of it where there is one
set macro_arrivals {}
set gate_delays {}
foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        if {![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
            continue
        }
        set value [arrival $pin]
        if {$value eq ""} {
            error "macro clock pin [get_full_name $pin] has no clock arrival"
        }
        lappend macro_arrivals $value
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set gate [get_cells -of_objects $driver]
        set note ""
        if {[string match "ICG*" [get_property [get_lib_cells -of_objects $gate] name]]} {
            set gate_clock [get_pins -of_objects $gate -filter "name==CLK"]
            set delay [expr {$value - [arrival $gate_clock]}]
            lappend gate_delays $delay
            set note [format ", gate %s %.1f ps" [get_property [get_lib_cells -of_objects $gate] name] $delay]
        }
        puts [format "macro_clocks: %s %s %.1f ps, %+.1f ps from the registers' mean%s" \
            $corner [get_full_name $pin] $value [expr {$value - $register_mean}] $note]
    }
}
lassign [spread $macro_arrivals] first mean last
puts [format "macro_clocks: %s macro clock pins %d, arrival min %.1f mean %.1f max %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
    $corner [llength $macro_arrivals] $first $mean $last [expr {$first - $register_mean}] [expr {$last - $register_mean}]]
if {[llength $gate_delays]} {
    lassign [spread $gate_delays] first mean last
    puts [format "macro_clocks: %s macro clock gates %d, delay min %.1f mean %.1f max %.1f ps" \
        $corner [llength $gate_delays] $first $mean $last]
}

# ----------------------------------------------------------------------------
# Planned macro clocks
# ----------------------------------------------------------------------------

# In a revision with a macro clock plan, each macro's clock against its
# target, with its worst path in and out (setup at SS, hold at FF) and the
# hold buffers that stand in front of its inputs. A macro that lands more
# than plan_tolerance from its target at SS fails the report.
set plan_tolerance 10
proc worst_slack_ps {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc hold_buffers {macro} {
    set count 0
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq "" || ![regexp {^hold[0-9]+$} [get_full_name [get_cells -of_objects $driver]]]} {
                break
            }
            incr count
            set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
        }
    }
    return $count
}

if {[info exists ::env(REPORT_TARGETS)]} {
    set table [open $::env(REPORT_TARGETS)]
    set targets [dict create]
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
    if {![dict size $targets]} {
        error "no macro clock target in $::env(REPORT_TARGETS)"
    }
    set check [expr {$corner eq "FF" ? "min" : "max"}]
    set missed 0
    set worst_miss 0.0
    dict for {name target} $targets {
        set macro [get_cells $name]
        if {$macro eq ""} {
            error "macro $name of the targets is not in the layout"
        }
        set values {}
        foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
            if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
                lappend values [arrival $pin]
            }
        }
        lassign [spread $values] first mean last
        set offset [expr {$mean - $register_mean}]
        set miss [expr {$offset - $target}]
        if {$corner eq "SS"} {
            set worst_miss [expr {max($worst_miss, abs($miss))}]
            if {abs($miss) > $plan_tolerance} {
                incr missed
            }
        }
        puts [format "macro_clocks: %s plan %s target %+.1f ps, at %+.1f ps (%+.1f), pins within %.1f ps, %s slack in %+.1f out %+.1f ps, %d hold buffers in front" \
            $corner $name $target $offset $miss [expr {$last - $first}] $check [worst_slack_ps -to $macro -path_delay $check] \
            [worst_slack_ps -from $macro -path_delay $check] [hold_buffers $macro]]
    }
    if {$corner eq "SS"} {
        puts [format "macro_clocks: SS plan %d macros, %d more than %d ps from their target, worst %.1f ps" \
            [dict size $targets] $missed $plan_tolerance $worst_miss]
        if {$missed} {
            error "$missed macro clocks more than $plan_tolerance ps from their target at SS"
        }
    }
}

# ----------------------------------------------------------------------------
# Enables of the macro clock gates
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each gate's worst path
set enables {}
foreach gate [get_cells -hierarchical *u_macro] {
    set clock_pins [get_pins -of_objects $gate -filter "direction==input"]
    foreach pin $clock_pins {
        if {![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        if {[string match "ICG*" [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend enables [get_pins -of_objects $cell -filter "name==ENA"]
        }
    }
}
if {[llength $enables]} {
    set check [expr {$corner eq "FF" ? "min" : "max"}]
    report_checks -path_delay $check -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 \
        -format end -digits 1
    report_checks -path_delay $check -to $enables -format full_clock_expanded -digits 1
}

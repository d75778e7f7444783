# ----------------------------------------------------------------------------
# corridor_tm_views.sdc : clocks for the block's timing views
# ----------------------------------------------------------------------------

# The Liberty views are written from the clocks, the functional case analysis
# and the crossings alone. Port delays, drivers and loads belong to the top,
# and a driving cell here would be counted into every arc of the view.
if {![info exists core_period]} {
    set core_period 1226.9
}
set fabric_period 2500.0

source constraints/corridor_tm_clocks.sdc

# Functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/corridor_tm_crossings.sdc

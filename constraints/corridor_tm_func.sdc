# ----------------------------------------------------------------------------
# corridor_tm_func.sdc : functional mode, both clocks at speed
# ----------------------------------------------------------------------------

# The ECO revision sets core_period to 1176.4 before reading this file.
if {![info exists core_period]} {
    set core_period 1226.9
}
set fabric_period 2500.0

source constraints/corridor_tm_clocks.sdc

# Functional operation holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and turns the macros off, so it
# is low in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/corridor_tm_ports.sdc
source constraints/corridor_tm_crossings.sdc
source constraints/corridor_tm_derates.sdc

# ----------------------------------------------------------------------------
# corridor_tm_shift.sdc : scan shift mode, both clocks at 100 MHz
# ----------------------------------------------------------------------------

set core_period   10000.0
set fabric_period 10000.0

source constraints/corridor_tm_clocks.sdc

# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates, turns the macros off and bypasses the
# reset synchronizers for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

source constraints/corridor_tm_ports.sdc
source constraints/corridor_tm_crossings.sdc
source constraints/corridor_tm_derates.sdc

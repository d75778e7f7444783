# ----------------------------------------------------------------------------
# corridor_tm_clocks.sdc : core and fabric clocks
# ----------------------------------------------------------------------------

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# corridor_tm_crossings.sdc : bounds on clock and reset crossings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The port resets are asynchronous and enter three-flop synchronizers, so
# they are bounded to one period of their own clock and have no hold check.
# The zero input delay only gives the timer a start point for the bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]
# Likewise for the fabric reset.
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] $fabric_period
set_false_path -hold -from [get_ports rst_fabric_n]

# ----------------------------------------------------------------------------
# Fabric to core
# ----------------------------------------------------------------------------

# The configuration request and the fabric-side status enter two-flop
# synchronizers, so their paths are bounded to one core period and have no
# hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The held access (write flag, address and write data) is loaded one fabric
# cycle before the request rises, and the core captures it only after the
# request has passed both synchronizer stages. Its bound of three quarters of
# a core period keeps it settled well inside that window.
set held_request [get_cells {*cross_write* *cross_addr* *cross_wdata*}]
set_max_delay -ignore_clock_latency -from $held_request -to [get_clocks clk_core] [expr {0.75 * $core_period}]

# ----------------------------------------------------------------------------
# Core to fabric
# ----------------------------------------------------------------------------

# The acknowledge, busy and ready levels enter two-flop synchronizers in the
# fabric domain, bounded to one fabric period, without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $fabric_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# The response words are loaded with the acknowledge and read by the fabric
# only after it has been synchronized, so the same margin applies.
set held_response [get_cells {*cross_error* *cross_rdata*}]
set_max_delay -ignore_clock_latency -from $held_response -to [get_clocks clk_fabric] [expr {0.75 * $fabric_period}]

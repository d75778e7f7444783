# ----------------------------------------------------------------------------
# corridor_tm_ports.sdc : drivers, loads and port budgets
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so these lines come after the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# PDCP enqueue
set pdcp_in  [get_ports {pdcp_valid pdcp_handle[*] pdcp_length[*] pdcp_bearer[*]}]
set pdcp_out [get_ports pdcp_ready]
set_input_delay  {*}$core_outside -max 530 $pdcp_in
set_input_delay  {*}$core_outside -min 0   $pdcp_in
set_output_delay {*}$core_outside -max 530 $pdcp_out
set_output_delay {*}$core_outside -min 0   $pdcp_out

# Discard report
set discard_in  [get_ports discard_ready]
set discard_out [get_ports {discard_valid discard_handle[*] discard_bearer[*]}]
set_input_delay  {*}$core_outside -max 470 $discard_in
set_input_delay  {*}$core_outside -min 0   $discard_in
set_output_delay {*}$core_outside -max 470 $discard_out
set_output_delay {*}$core_outside -min 0   $discard_out

# RLC dequeue
set rlc_in  [get_ports rlc_ready]
set rlc_out [get_ports {rlc_valid rlc_handle[*] rlc_length[*] rlc_bearer[*] rlc_cell[*]}]
set_input_delay  {*}$core_outside -max 590 $rlc_in
set_input_delay  {*}$core_outside -min 0   $rlc_in
set_output_delay {*}$core_outside -max 590 $rlc_out
set_output_delay {*}$core_outside -min 0   $rlc_out

# MAC grant
set mac_in [get_ports {mac_grant_valid mac_grant_cell[*] mac_grant_bytes[*]}]
set_input_delay {*}$core_outside -max 640 $mac_in
set_input_delay {*}$core_outside -min 0   $mac_in

# ----------------------------------------------------------------------------
# Fabric clock interface
# ----------------------------------------------------------------------------

# AHB-Lite configuration
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1250 $ahb_in
set_input_delay  {*}$fabric_outside -min 0    $ahb_in
set_output_delay {*}$fabric_outside -max 1250 $ahb_out
set_output_delay {*}$fabric_outside -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on the core clock and chain 7 on the fabric clock.
set test_core_in    [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_core_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_fabric_in  [get_ports scan_in[7]]
set test_fabric_out [get_ports scan_out[7]]
set_input_delay  {*}$core_outside   -max 400 $test_core_in
set_input_delay  {*}$core_outside   -min 0   $test_core_in
set_output_delay {*}$core_outside   -max 400 $test_core_out
set_output_delay {*}$core_outside   -min 0   $test_core_out
set_input_delay  {*}$fabric_outside -max 400 $test_fabric_in
set_input_delay  {*}$fabric_outside -min 0   $test_fabric_in
set_output_delay {*}$fabric_outside -max 400 $test_fabric_out
set_output_delay {*}$fabric_outside -min 0   $test_fabric_out

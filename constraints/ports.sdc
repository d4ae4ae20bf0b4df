# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
# Set by the test modes, whose clocks come from one timing generator.
if {![info exists test_clocks_related]} {
  set test_clocks_related 0
}
set core_arrival [at_mean_arrival $core_clock]
set register_arrival [at_mean_arrival $register_clock]

# WEST EDGE
set ingress_inputs [get_ports {rx*_valid rx*_data[*] rx*_end[*] rx*_vc[*]}]
set_input_delay {*}$core_arrival -max 6.0 $ingress_inputs
set_input_delay {*}$core_arrival -min 0.0 $ingress_inputs
set_output_delay {*}$core_arrival -max 6.0 [get_ports {rx*_credit[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {rx*_credit[*]}]

# EAST EDGE
set egress_outputs [get_ports {tx*_valid tx*_data[*] tx*_end[*] tx*_vc[*]}]
set_output_delay {*}$core_arrival -max 5.3 $egress_outputs
set_output_delay {*}$core_arrival -min 0.0 $egress_outputs
set_input_delay {*}$core_arrival -max 5.3 [get_ports {tx*_credit[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {tx*_credit[*]}]

# NORTH EDGE, TIME CODES
set time_code_inputs [get_ports {tc_valid tc_value[*]}]
set_input_delay {*}$core_arrival -max 6.7 $time_code_inputs
set_input_delay {*}$core_arrival -min 0.0 $time_code_inputs

# NORTH EDGE, REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max 16.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 16.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# SOUTH EDGE, LANE RESET
# lane_rst_n feeds the lane controllers on both sides, so it takes the
# tighter of the two lane budgets, the east edge's.
set_output_delay {*}$core_arrival -max 5.3 [get_ports lane_rst_n]
set_output_delay {*}$core_arrival -min 0.0 [get_ports lane_rst_n]

# SOUTH EDGE, SCAN
# Functional mode holds test_mode at 0, so the scan pins have no path and
# no budget there.
if {$scan_ports_timed} {
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$core_arrival -max 16.0 $core_scan_inputs
  set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_arrival -max 16.0 $core_scan_outputs
  set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
  set_input_delay {*}$register_arrival -max 16.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$register_arrival -min 0.0 [get_ports {scan_in[8]}]
  set_output_delay {*}$register_arrival -max 16.0 [get_ports {scan_out[8]}]
  set_output_delay {*}$register_arrival -min 0.0 [get_ports {scan_out[8]}]

  # scan_en reaches the chains of both clocks. The tester drives it against
  # the core clock's timing. In the test modes the two clocks come from one
  # timing generator and are related, so that one delay times the reg_clk
  # chain too. With the functional clocks, which are asynchronous, the
  # reg_clk chain needs a delay of its own: a second delay in the test modes
  # would pair the reg_clk budget, which counts from reg_clk's earlier
  # register mean, with the clk chains, a hold miss of 1.2 ns that no tester
  # makes (capture mode, routing run G).
  set_input_delay {*}$core_arrival -max 16.0 [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
  if {!$test_clocks_related} {
    set_input_delay {*}$register_arrival -max 16.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$register_arrival -min 0.0 -add_delay [get_ports scan_en]
  }
}

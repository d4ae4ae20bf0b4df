# REGISTER PORT HANDSHAKE
set request_sync [get_pins u_register_port.request_sync.first_stage*/D]
set acknowledge_sync [get_pins u_register_port.acknowledge_sync.first_stage*/D]
set held_access [get_pins u_register_port.access_*/CLK]
set read_capture [get_pins u_register_port.reg_rdata*/D]

# In the test modes the core clock also times scan_en, which reaches the
# reg_clk side's D pins through their scan muxes. It is the tester's input
# and no crossing, so there the bounds from the core clock start at its
# registers, and scan_en keeps the ordinary 40 ns test-clock timing.
if {$test_clocks_related} {
  set core_launch [all_registers -clock [get_clocks $core_clock]]
} else {
  set core_launch [get_clocks $core_clock]
}

# Request into the core through a two-flop synchronizer, bounded to one core cycle
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $register_clock] -to $request_sync
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks $register_clock] -to $request_sync

# Acknowledge back to the host through a two-flop synchronizer
set_max_delay 13.333 -ignore_clock_latency -from $core_launch -to $acknowledge_sync
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from $core_launch -to $acknowledge_sync

# Write, address and data are held while the request is up and are taken
# after the synchronized request, at least one core cycle after they settle.
set_max_delay 13.333 -ignore_clock_latency -from $held_access -to [get_clocks $core_clock]
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from $held_access -to [get_clocks $core_clock]

# Read data is held while the acknowledge is up and is taken after the
# synchronized acknowledge, at least one reg_clk cycle after it settles.
set_max_delay 13.333 -ignore_clock_latency -from $core_launch -to $read_capture
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from $core_launch -to $read_capture

# RESET NOTICES
# Each reset reaches the other half of the handshake as a level through a
# two-flop synchronizer, and its echo comes back the same way.
set notice_into_core [get_pins {u_register_port.host_notice_sync.first_stage*/D u_register_port.core_echo_sync.first_stage*/D}]
set notice_into_host [get_pins {u_register_port.core_notice_sync.first_stage*/D u_register_port.host_echo_sync.first_stage*/D}]

# Host reset notice and core echo into the core, bounded to one core cycle
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $register_clock] -to $notice_into_core
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks $register_clock] -to $notice_into_core

# Core reset notice and host echo into the host side, bounded the same way
set_max_delay 13.333 -ignore_clock_latency -from $core_launch -to $notice_into_host
# reg_clk and clk are asynchronous, so no hold relation exists
set_false_path -hold -from $core_launch -to $notice_into_host

# RESETS
set reset_pins [get_ports {rst_n reg_rst_n}]

# Both resets are asynchronous. They are released through a reset_sync in
# each domain, or in test mode reach the registers directly, so only their
# delay is bounded.
set_max_delay 13.333 -ignore_clock_latency -from $reset_pins
# An asynchronous assertion has no hold or removal relation to either clock
set_false_path -hold -from $reset_pins

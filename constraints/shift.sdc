set clk_period 40.0
set constraints_dir [file dirname [file normalize [info script]]]

# TEST CLOCKS
# In shift and capture the tester drives clk and reg_clk from one timing
# generator in phase, so the two clocks are related there and paths between
# them are timed as ordinary 40 ns paths. The names differ from the
# functional clocks' so that the relation holds in these modes only.
set core_clock test_clk
set register_clock test_reg_clk
set scan_ports_timed 1
set test_clocks_related 1

source $constraints_dir/clocks.sdc

# Shift mode: test mode with every chain shifting
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $constraints_dir/memories.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

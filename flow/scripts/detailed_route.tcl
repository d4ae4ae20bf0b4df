source [file dirname [info script]]/../backend_settings.tcl

# DETAILED ROUTE
# The stage runs at its own pinned thread count, since it is most of the
# back end's time. Antennas left after routing get diodes and the router
# runs again. The routing layers are set by set_routing_layers, which the
# router reads.
if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
read_db $backend_dir/5_1_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set drc_report $backend_dir/reports/5_2_route_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas -report_file $backend_dir/reports/5_2_route_antennas.rpt] > 0 && $round < $antenna_rounds} {
  repair_all_antennas 1
  detailed_route {*}$route_arguments
  incr round
}

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set antennas [check_antennas]
set channel [open $backend_dir/reports/5_2_route_router.rpt w]
puts $channel "router DRC markers: $markers"
puts $channel "antenna violations: $antennas"
close $channel
puts "detailed route: $markers DRC markers, $antennas antenna violations"
global_connect
write_db $backend_dir/5_2_route.odb

source [file dirname [info script]]/../backend_settings.tcl

set view_dir $backend_dir/views
file mkdir $view_dir
set final_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$backend_dir/7_eco.odb"}]
set corner $::env(VIEW_CORNER)

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "none"} {
  read_corner_libraries [list $slow_corner]
  read_db $final_db
  set ::clock_tree_built 1
  read_constraints $func_sdc

  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells $filler_cells $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc

  # The timing model takes its arcs from an SDC without a driving cell on
  # the clock ports, because that cell's delay would otherwise be counted
  # into every arc and the top adds its own clock driver.
  set channel [open $view_dir/$design.sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[string match set_driving_cell* $line] &&
        [regexp "get_ports \\{?($core_clock|$register_clock)\\}?\\\]" $line]} {
      continue
    }
    lappend kept $line
  }
  if {[llength $kept] != [llength $lines] - 2} {
    error "expected a driving cell on each of $core_clock and $register_clock in the written SDC"
  }
  set channel [open $view_dir/${design}_model.sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# ONE CORNER
# Each corner has a session of its own. With several corners loaded,
# write_timing_model can give the fast model the slow corner's
# clock-to-output delays.
read_corner_libraries [list $corner]
read_db $final_db
set ::clock_tree_built 1
read_constraints $view_dir/${design}_model.sdc

extract_corners [list $corner] views
write_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

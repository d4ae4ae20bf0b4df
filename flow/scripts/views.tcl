source [file dirname [info script]]/../backend_settings.tcl

set view_dir $backend_dir/views
file mkdir $view_dir
set final_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$backend_dir/7_eco.odb"}]
set step $::env(VIEW_STEP)

# ABSTRACT AND NETLISTS
if {$step eq "abstract"} {
  read_corner_libraries [list $slow_corner]
  read_db $final_db

  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells $filler_cells $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $view_dir/${design}_power.v

  # The bloated abstract also covers met5 with one obstruction over the whole
  # block, which would keep the chip grid off the VPWR and VGND straps. The
  # met5 obstruction is dropped, so met5 holds the strap pins alone.
  set channel [open $view_dir/$design.lef r]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    set words [string trim $line " ;"]
    if {$words eq "OBS"} {
      set section obstruction
    } elseif {$section ne "" && $words eq "END"} {
      set section ""
    } elseif {$section ne "" && [string match "LAYER *" $words]} {
      set section [expr {$words eq "LAYER met5" ? "met5" : "obstruction"}]
      if {$section eq "met5"} {
        incr dropped
      }
    }
    if {$section ne "met5"} {
      lappend kept $line
    }
  }
  if {$dropped != 1} {
    error "expected one met5 obstruction in the abstract, found $dropped"
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# MODE CONSTRAINTS
# One session per mode, since a second SDC read in a session adds to the
# clocks and port delays of the first.
if {$step in {func shift capture}} {
  read_corner_libraries [list $slow_corner]
  read_db $final_db
  set ::clock_tree_built 1
  read_constraints $project_dir/constraints/$step.sdc
  write_sdc -no_timestamp $view_dir/${design}_$step.sdc
  if {$step ne "func"} {
    exit
  }

  # The timing model takes its arcs from an SDC without a driving cell on
  # the clock ports, because that cell's delay would otherwise be counted
  # into every arc and the top adds its own clock driver.
  set channel [open $view_dir/${design}_func.sdc r]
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
set corner $step
read_corner_libraries [list $corner]
read_db $final_db
set ::clock_tree_built 1
read_constraints $view_dir/${design}_model.sdc

extract_corners [list $corner] views
write_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The model gives VPWR and VGND as plain input pins, which a top would take
# for unconstrained signal inputs. They are rewritten as power and ground
# pins at the corner's supply voltage.
set channel [open $view_dir/${design}_$corner.lib r]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nominal voltage in the timing model"
}
set supplies 0
foreach {net type} [list $power_net primary_power $ground_net primary_ground] {
  incr supplies [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]
}
if {$supplies != 2} {
  error "expected $power_net and $ground_net as plain pins in the timing model, found $supplies"
}

# write_timing_model leaves out the semicolon after the cell area, which the
# Liberty syntax requires, so it is added.
if {![regsub {(\n *area : [0-9.]+) *;? *\n} $text "\\1;\n" text]} {
  error "no cell area in the timing model"
}
regsub {(\n *nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($power_net, $voltage);\n  voltage_map ($ground_net, 0.0);\n" text
set channel [open $view_dir/${design}_$corner.lib w]
puts -nonewline $channel $text
close $channel

source [file dirname [info script]]/settings.tcl

# The back end runs at its own pinned thread count, given by backend.mk.
if {[info exists ::env(BACKEND_THREADS)]} {
  set_thread_count $::env(BACKEND_THREADS)
}

# PATHS
if {[info exists ::env(BACKEND_DIR)]} {
  set backend_dir [file normalize $::env(BACKEND_DIR)]
} else {
  set backend_dir $project_dir/build/backend
}
file mkdir $backend_dir/reports
set placed_db $pnr_dir/3_3_place.odb

# CORNERS
# Setup is judged at the slow corner and hold at the fast one. The SRAMs
# have only a typical view, which serves at every corner.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
set cell_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules($slow_corner) $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules($fast_corner) $rcx_dir/rules.openrcx.sky130A.min.calibre
set rcx_rules($typical_corner) $rcx_dir/rules.openrcx.sky130A.nom.calibre

# CLOCK TREE
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_cluster 20
set clock_cluster_diameter 60
set clock_gate_cluster 8
set clock_gate_cluster_diameter 150
set clock_cluster_unbalance 0.9 ;# largest share of a region's leaves on one branch
set clock_port_reach 600.0      ;# port buffer to a tree root, um, beyond which a second buffer goes halfway
set hold_margin 0.1
set port_register_skew 0.15     ;# from the registers' mean insertion delay, ns
set port_register_leaf_load 3   ;# port registers moved onto one leaf net
set port_register_move_distance 100.0 ;# um to the nearest register of the leaf taken
# The global-route stage moves port registers again on global-route
# arrivals, which followed sign-off within 10 ps at port 0's input
# registers in run O, and the ECO round on the routed tree's extracted
# arrivals, each for those more than this off the mean (sign-off allows
# 0.5 ns).
set route_port_register_skew 0.30
set eco_port_register_skew 0.35
# The tree is built for wires with met2's resistance. The platform's estimate
# is met3's, and the routed tree of the third back-end run ran its long
# trunks on met2: a 1.4 mm net with 13 leaf buffers had 5 kohm and gave
# 1.9 ns slews, against 0.2 kohm on met3.
set clock_estimate_layer met2

# Sign-off holds register clock pins to 150 ps at tt and every pin to the
# SDC's 0.5 ns at ss. The stage meets this by the spread of each clock net's
# loads (half perimeter, um), which global-route estimates at tt followed
# within 10% of sign-off on release run I.
set clock_leaf_span 150.0       ;# net with register clock pins; 200 left 36 reg_clk pins over 150 ps at tt
set clock_trunk_span 300.0      ;# net of clock buffers
set clock_trunk_fanout 12       ;# fewest loads of a trunk net that is split; 6 left 23 global-route overflows
# A trunk spread wider than clock_long_trunk_span (um) is split from
# clock_long_trunk_fanout loads. In the layout of 3186971 a trunk of 11 leaf
# buffers over 913 um (delaynet_7_clk), below the fanout of 12, gave
# 0.556 ns at ss on 14 pins.
set clock_long_trunk_span 800.0
set clock_long_trunk_fanout 6
set clock_trunk_reach 800.0      ;# um from a trunk buffer to the centre of its loads, beyond which it moves
set clock_macro_reach 300.0      ;# um from a trunk buffer to its loads beyond a macro, beyond which it moves to their side
set clock_macro_margin 10.0      ;# um kept from a macro's edge by a buffer so moved
# Root net of a gated tree, which the clock gate's buffer drives: split from
# this many loads. Run N's root net of table_group[3] kept 11 clock buffers
# over 842 um, under the trunk threshold, and each input read 0.55 ns at ss.
set clock_gated_root_fanout 8

# REPAIR MARGINS
# Repairs on global-route estimates keep this share of the slew and
# capacitance limits in hand, in percent. Routing, extraction and the antenna
# diodes added later took 956 pins over a limit in the reworked ECO round,
# where the repairs had none.
set repair_slew_margin 20
set repair_cap_margin 20

# SRAM PIN DRIVERS
# An SRAM input pin whose slew on global-route parasitics at ss is over
# sram_pin_slew gets a driver of its own beside the macro. Routing added up
# to 0.19 ns to those pins' global-route slews in run O.
set sram_pin_slew 0.30
set sram_driver_cell sky130_fd_sc_hd__buf_4
set sram_driver_offset 4.0      ;# um from the macro edge to the driver

# ECO REPAIR
# The ECO round repairs on global-route parasitics and then routes again in
# full. In release run L it met +0.003 ns on those parasitics and -0.110 ns
# after routing and extraction, and with the gated trees' root nets split
# +0.004 and -0.176 ns, so its setup repair aims 0.2 ns above zero. Wires
# over 800 um are buffered as well: two nets of run L from long-wire
# buffers, 860 and 1,389 um across, carried 11 and 12 antenna diodes, each
# of them over the slew limit at ss.
set eco_setup_margin 0.2
# Sizing on the extracted parasitics ahead of those repairs aims higher, for
# the same gap: run N's routed database went from -0.169 to +0.107 ns at
# 0.2 and to +0.283 ns at 0.3. A slew margin of 40% for the repairs was
# tried there as well and rejected: 7,435 slew repairs and setup at
# -1.308 ns on global-route parasitics before timing repair.
set eco_sizing_margin 0.3
set eco_max_wire_length 800
# The round's design repair keeps a wider slew margin than the stages before
# it, since its repairs see global-route parasitics and the routed extraction
# then reads higher. In the release run of 48ea83d, repaired at 20% (0.40 ns
# at ss), the round left 20 pins over 0.5 ns after its route, the worst at
# 0.521 ns, 0.121 ns above the repair's aim. At 30% the aim is 0.35 ns, and
# the same rise gives 0.471 ns, inside the 0.475 ns that the round counts
# against. 40% was rejected on run N's database (above).
set eco_repair_slew_margin 30
set eco_slew_limit 0.475        ;# ss slew that the round's figures count against, ns

# ROUTING
# Capacity kept free on each layer for the detailed router, read by the
# router only and never by the placer. The channels between the SRAM rows
# carry the west-to-east traffic, and 0.45 on met1 and 0.35 on met2 there
# gave twice the global overflow of 0.1.
set route_adjustment(met1) 0.10
set route_adjustment(met2) 0.10
set route_adjustment(met3) 0.10
set route_adjustment(met4) 0.10
set congestion_iterations 40       ;# 20 left 8 overflows after the tree
set second_route_overflow_limit 20 ;# left to the detailed router by either global route pass (route.tcl)
set detailed_route_iterations 64

# A diagnostic run (ROUTE_DIAGNOSTIC=1) carries a placement that global
# routing cannot clear on to GDS and sign-off, to show what fails after it.
# Global routing then keeps its overflow after five passes, which left less
# overflow than twenty, and skips the repair on its routes, which ran for
# over 20 minutes on them. Detailed routing stops early.
set route_diagnostic [expr {[info exists ::env(ROUTE_DIAGNOSTIC)] && $::env(ROUTE_DIAGNOSTIC) eq "1"}]
if {$route_diagnostic} {
  set congestion_iterations 5
  set detailed_route_iterations 8
}

# ANTENNAS
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_rounds 3            ;# diodes and the router again, after detailed routing
set sram_lef_dir $backend_dir/lef

# The SRAM read-data nets are dont_touch from placement on, so that no buffer
# comes between a dout pin and its register, and the diode inserter stops on
# a dont_touch net (ODB-0373). They are freed for the antenna repair alone.
# The repair's own incremental route stopped with GRT-0232 on the few
# overflows that the global-route stage leaves to the detailed router, so it
# may keep them too.
proc repair_all_antennas {{iterations 0}} {
  global diode_cell antenna_iterations antenna_ratio_margin
  if {$iterations == 0} {
    set iterations $antenna_iterations
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas $diode_cell -iterations $iterations -ratio_margin $antenna_ratio_margin -allow_congestion
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "antenna repair: [llength $held] dont_touch nets freed for it"
}
set sram_antenna_lefs [list $sram_lef_dir/$buffer_macro.lef $sram_lef_dir/$schedule_macro.lef]

# FILL
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# GDS
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds [list $sram_dir/gds/$buffer_macro.gds $sram_dir/gds/$schedule_macro.gds]
set platform_lyt $platform_dir/sky130hd.lyt
set klayout klayout

# LIBRARIES AND CONSTRAINTS
# One scene per corner. A session that writes a corner's views loads that
# corner alone, since a second corner changes the clock-to-output arcs that
# the timing model takes.
proc read_corner_libraries {corners} {
  global cell_liberty_dir macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_liberty_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_liberty {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing only warns in read_sdc, so any warning
# stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  if {[regexp {WARNING STA} [utl::teeStringEnd]]} {
    error "[file tail $sdc] does not read cleanly"
  }
}

# The kit gives one OpenRCX rules file for each corner, and each run of
# extract_parasitics reads one file, so each corner is extracted on its own,
# written as SPEF under spef/NAME and read back for its own scene. Given
# no rules file, extract_parasitics stops with RCX-0468.
proc extract_corners {corners {name extraction}} {
  global rcx_rules backend_dir
  set spef_dir $backend_dir/spef/$name
  file mkdir $spef_dir
  foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $spef_dir/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# PORT REGISTERS
# Clock pins of the first register after each input and the last one before
# each output, with their clock and side. Clock, reset and test pins are
# left out.
proc port_register_clock_pins {} {
  set outside [get_ports -quiet {clk reg_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}]
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $outside $port] >= 0} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }

  set found {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [$path_end pin]]] {
      if {[get_property $pin is_register_clock]} {
        lappend found [list inputs [get_name [$path_end target_clk]] $pin]
      }
    }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        lappend found [list outputs [get_name [$path_end target_clk]] $pin]
        break
      }
    }
  }
  return $found
}

# REPORTS
# Each stage ends with one block of figures: func setup at the slow corner,
# hold at the fast corner, area, and what the router counted in the stage.
proc slack_ns {corner min_max} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
  expr {1e9 * $slack}
}

proc report_stage {stage} {
  global backend_dir slow_corner fast_corner
  set report $backend_dir/reports/$stage.rpt
  set setup [slack_ns $slow_corner max]
  set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $slow_corner] max]}]
  set hold [slack_ns $fast_corner min]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
  }

  set channel [open $report w]
  puts $channel [format "stage %s" $stage]
  puts $channel [format "setup WNS func %s: %.3f ns" $slow_corner [expr {min(0.0, $setup)}]]
  puts $channel [format "setup TNS func %s: %.3f ns" $slow_corner $tns]
  puts $channel [format "worst setup slack func %s: %.3f ns" $slow_corner $setup]
  puts $channel [format "worst hold slack func %s: %.3f ns" $fast_corner $hold]
  puts $channel [format "cells: %d, cell area: %.0f um2" $cell_count $cell_area]
  set router_report $backend_dir/reports/${stage}_router.rpt
  if {[file exists $router_report]} {
    puts $channel [exec cat $router_report]
  }
  puts $channel "setup slack by path class, func $slow_corner:"
  puts $channel [report_path_classes -scenes $slow_corner]
  close $channel
  puts [exec cat $report]

  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $backend_dir/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes $fast_corner -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $backend_dir/reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $backend_dir/reports/${stage}_electrical.rpt
}

# CLOCK LEAVES
# The ungated leaf nets below a clock net: clock nets that drive no clock
# buffer, down to the first clock gate, where they stop. The tree's dummy
# loads are clock buffers without an output net.
proc ungated_leaf_nets {net} {
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend below $output
      }
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return [concat {*}[lmap child $below {ungated_leaf_nets $child}]]
    }
  }
  if {![llength $below]} {
    return [list $net]
  }
  return [concat {*}[lmap child $below {ungated_leaf_nets $child}]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# PORT REGISTER MOVES
# Used by the tree stage and the ECO round. A port register of the clock
# whose clock arrival lies more than the tolerance off the mean of all its
# registers moves to the nearest ungated leaf net whose registers arrive
# within port_register_skew ahead of the mean, since the move adds load
# there. Only a leaf with a register within port_register_move_distance of
# the register is taken, and a leaf takes at most port_register_leaf_load
# moved registers. Arrivals are those of the parasitics loaded. Returns the
# number of registers moved.
proc move_port_registers {clock tolerance} {
  global port_register_skew port_register_leaf_load port_register_move_distance
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaf_nets [ungated_leaf_nets [[$block findBTerm $clock] getNet]]
  set sum 0.0
  set count 0
  set leaf_registers {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net in $leaf_nets} {
      set name [$net getName]
      set leaf_sum($name) [expr {[info exists leaf_sum($name)] ? $leaf_sum($name) + $arrival : $arrival}]
      incr leaf_count($name)
      lappend leaf_registers [list $name [pin_location $iterm]]
    }
  }
  set mean [expr {$sum / $count}]
  set targets {}
  foreach name [array names leaf_sum] {
    set offset [expr {$leaf_sum($name) / $leaf_count($name) - $mean}]
    if {$offset <= 0.0 && $offset > -$port_register_skew} {
      lappend targets $name
    }
  }

  set moved 0
  foreach entry [port_register_clock_pins] {
    lassign $entry side pin_clock pin
    if {$pin_clock ne $clock || abs([get_property $pin arrival_max_rise] - $mean) <= $tolerance} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ni $leaf_nets} {
      continue
    }
    lassign [pin_location $iterm] pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach register $leaf_registers {
      lassign $register name location
      if {$name ni $targets || ([info exists taken($name)] && $taken($name) >= $port_register_leaf_load)} {
        continue
      }
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance && $distance <= $port_register_move_distance * $dbu} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      puts [format "port move %s to %s, %.0f um" [[$iterm getInst] getName] $nearest [expr {$nearest_distance / double($dbu)}]]
      $iterm disconnect
      $iterm connect [$block findNet $nearest]
      incr taken($nearest)
      incr moved
    }
  }
  puts [format "%s: register mean %.3f ns, %d leaf nets near it, %d port registers moved" \
    $clock $mean [llength $targets] $moved]
  return $moved
}

source [file dirname [info script]]/../backend_settings.tcl

read_corner_libraries [list $slow_corner $fast_corner]
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "build"}]

# REPORT
if {$step eq "report"} {
  read_db $backend_dir/4_cts.odb
  set ::clock_tree_built 1
  read_constraints $func_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  report_stage 4_cts
  exit
}

read_db $placed_db
set ::clock_tree_built 0
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
restrict_to_approved_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which it balances
# only roughly against the registers. The SRAM clock pins are taken off the
# clock here and joined to register leaves once the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk0 clk1}} {
      if {[$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
puts "sram clock pins held off the tree: [llength $sram_clock_pins]"

# CLOCK TREE
# The clock gates are sinks of the main tree, and each gated net gets a
# tree of its own below its gate. The tree builder clusters the gates as it
# does macros, by default in fours up to 1.4 mm apart, which spread the
# registers' arrival over 1.7 ns, so the gate clusters are bounded here.
# No non-default rule, since such rules stopped repair (ODB-0445) and
# global routing (GRT-0183) on clock nets.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# CLOCK PORT BUFFERS
# The tree's root sits at the centre of its sinks, and the port's driver
# would see the whole wire up to it. A clock buffer beside each clock pin
# drives that wire instead.
set core [$block getCoreArea]
foreach port [list $core_clock $register_clock] {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 5 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 5 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_port_buffer
}

# SRAM LEAVES
# Each SRAM clock pin joins the ungated leaf net that clocks the register
# nearest to it, so the pin gets the insertion delay of that register.
# Nets below a clock gate are never taken, since they stop with the gate.
# The tree's dummy loads are clock buffers without an output net.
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

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  if {![info exists leaves($root)]} {
    set leaves($root) [ungated_leaf_nets $root]
  }
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves($root) {
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set load_box [$load getBBox]
      set distance [expr {abs([$load_box xCenter] - $pin_x) + abs([$load_box yCenter] - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $nearest
  puts [format "%s/%s on %s, %.0f um from its nearest register" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}

# REGISTERS ON TRUNK NETS
# The global router takes the clock layers (met3 and met4) only for a clock
# net that reaches no register clock pin, and routes any other clock net on
# the signal layers. The tree builder hangs a register or two straight on
# some trunk nets, and the routed tree of the fourth back-end run had 20 such
# trunks, up to 1.4 mm long, on met1 and met2 (5 kohm, 2 ns slews). Each
# such register moves to the nearest leaf net below its trunk, where it gets
# the leaf buffer's delay like the registers around it.
proc register_clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || ($pin ne "" && [get_property $pin is_register_clock])} {
      lappend found $iterm
    }
  }
  return $found
}
proc drives_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match *clk* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}
proc trunk_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [drives_clock_buffers $net]} {
      foreach iterm [register_clock_loads $net] {
        lappend found [list $net $iterm]
      }
    }
  }
  return $found
}
set moved 0
foreach entry [trunk_registers] {
  lassign $entry trunk iterm
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf [ungated_leaf_nets $trunk] {
    if {$leaf eq $trunk} {
      continue
    }
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf net below [$trunk getName] for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect $nearest
  incr moved
}
puts "registers moved from trunk nets to leaf nets: $moved"

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
repair_design

# PORT REGISTERS
# Port budgets count from the mean clock arrival of all registers, and the
# tree leaves some port registers up to 0.6 ns off it. Such a register moves
# to the nearest ungated leaf net of its own clock whose registers arrive
# within the tolerance ahead of the mean, since the move adds load there.
# A leaf takes only a few moved registers, because one leaf that took a
# whole input port's 38 registers came out 0.5 ns late. Only a leaf with a
# register within port_register_move_distance is taken: unbounded, the
# moves of the third back-end run hung west-edge input registers on leaves
# 2 mm away, whose routed wire gave them 1.1 ns of delay and a 2.2 ns slew.
foreach clock [list $core_clock $register_clock] {
  set leaf_nets [ungated_leaf_nets [[$block findBTerm $clock] getNet]]
  set sum 0.0
  set count 0
  array unset leaf_sum
  array unset leaf_count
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
      lappend leaf_registers [list $name [$iterm getInst]]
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
  array unset taken
  foreach entry [port_register_clock_pins] {
    lassign $entry side pin_clock pin
    if {$pin_clock ne $clock || abs([get_property $pin arrival_max_rise] - $mean) <= $port_register_skew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ni $leaf_nets} {
      continue
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach register $leaf_registers {
      lassign $register name inst
      if {$name ni $targets || ([info exists taken($name)] && $taken($name) >= $port_register_leaf_load)} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance && $distance <= $port_register_move_distance * $dbu} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      $iterm disconnect
      $iterm connect [$block findNet $nearest]
      incr taken($nearest)
      incr moved
    }
  }
  puts [format "%s: register mean %.3f ns, %d leaf nets near it, %d port registers moved" \
    $clock $mean [llength $targets] $moved]
}

# The moved registers' leaf nets are buffered again where their wires grew.
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
puts [format "after the tree: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

# Every trunk net stays free of register clock pins, so that the router
# keeps it on the clock layers.
set left [llength [trunk_registers]]
if {$left > 0} {
  error "$left register clock pins hang on trunk nets"
}

estimate_parasitics -placement
puts [format "flow SDC: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
write_db $backend_dir/4_cts.odb

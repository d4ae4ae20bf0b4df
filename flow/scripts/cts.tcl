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
# By default the tree builder gives each branch at most 60% of its region's
# leaves. With the macro field in the middle that paired the west edge with
# the row channels, and four level-5 trunks reached leaves at the west edge
# and north of the SRAMs 0.9 to 1.7 mm from their buffers, which stood in the
# channel between rows 0 and 1. A looser share lets the branches follow the
# placement.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -clustering_unbalance_ratio $clock_cluster_unbalance \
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

# The port buffer's net still ran 1.2 and 2.3 mm to the roots of the
# register and clock gate trees, with 0.7 ns slews at both roots at ss. A
# second buffer halfway along each such branch is common to every sink below
# that root.
set relays 0
foreach port [list $core_clock $register_clock] {
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    set net [[[$load getInst] findITerm X] getNet]
    set driver_box [[[$load getInst] findITerm X] getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
      if {$distance <= $clock_port_reach * $dbu} {
        continue
      }
      set name ${port}_port_relay[incr relays]
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
      set relay_net [odb::dbNet_create $block ${name}_net]
      $relay_net setSigType CLOCK
      $iterm disconnect
      [$relay findITerm A] connect $net
      [$relay findITerm X] connect $relay_net
      $iterm connect $relay_net
      $relay setLocation [expr {([$box xCenter] + [$driver_box xCenter]) / 2}] [expr {([$box yCenter] + [$driver_box yCenter]) / 2}]
      $relay setPlacementStatus PLACED
    }
  }
}
puts "clock port relays: $relays"

# SRAM LEAVES
# Each SRAM clock pin joins the ungated leaf net that clocks the register
# nearest to it, so the pin gets the insertion delay of that register.
# Nets below a clock gate are never taken, since they stop with the gate.
# ungated_leaf_nets and pin_location stand in backend_settings.tcl.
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
# such register moves to the nearest ungated leaf net of its clock, or of its
# clock gate, where it gets the leaf buffer's delay like the registers around
# it. Only leaves below its own trunk were taken at first, and in release run
# I that hung g_port[2].u_buffer_manager.word_data[6] on a leaf whose buffer
# stood 1 mm away, with a 0.26 ns slew at tt. Distances run to the clock
# pins, since an SRAM's origin lies up to 680 um from its clock pin.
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
proc clock_domain_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set moved 0
foreach entry [trunk_registers] {
  lassign $entry trunk iterm
  lassign [pin_location $iterm] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf [ungated_leaf_nets [clock_domain_root $trunk]] {
    if {$leaf eq $trunk} {
      continue
    }
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [pin_location $load] x y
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
  puts [format "trunk move %s from %s to %s, %.0f um" [[$iterm getInst] getName] [$trunk getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  $iterm disconnect
  $iterm connect $nearest
  incr moved
}
puts "registers moved from trunk nets to leaf nets: $moved"

# FAR TRUNK BUFFERS
# The tree builder leaves some trunk buffers near their driver and far from
# their loads. In run M the level-5 buffers clkbuf_5_4_0_clk_regs and
# clkbuf_5_5_0_clk_regs stood at the west end of the channel between the
# SRAM rows of ports 1 and 2, 1,190 and 1,490 um from the centre of their
# leaf buffers. Each drove one 1,600 um wire: after routing, 13 clock
# buffer pins below them were over the 0.5 ns slew limit at ss, and the
# input registers of port 0 below clknet_5_4_0_clk_regs came out 0.607 ns
# after the mean of all registers. A clock buffer that drives only clock
# buffers and stands more than clock_trunk_reach from the centre of its
# loads moves halfway between its driver and that centre, which halves the
# longest wire and adds no buffer delay. The tree's dummy loads (clkload*,
# inverters) count for no load and move with their buffer. The legaliser
# then puts each cell on the nearest free site.
set far_trunks 0
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set trunk 1
  set dummies {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$trunk || $loads == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  lassign [pin_location [$inst findITerm X]] x y
  set reach [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
  if {$reach <= $clock_trunk_reach} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set new_x [expr {round(($driver_x + $centre_x) / 2.0)}]
  set new_y [expr {round(($driver_y + $centre_y) / 2.0)}]
  puts [format "far trunk buffer %s: %.0f um from its %d loads, moved to %.0f %.0f" \
    [$inst getName] $reach $loads [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    lassign [$dummy getLocation] dummy_x dummy_y
    $dummy setLocation [expr {$dummy_x + $new_x - $old_x}] [expr {$dummy_y + $new_y - $old_y}]
    $dummy setPlacementStatus PLACED
  }
  incr far_trunks
}
puts "far trunk buffers moved: $far_trunks"

# MACRO SIDE
# A halfway point that falls on an SRAM is legalised to the nearest free
# site, which can be on the far side of the SRAM row. In run O the buffer
# clkbuf_5_4_0_clk_regs stood north of port 1's SRAMs while all six of its
# leaf buffers lay south of them. Its routed wire reached 0.56 ns of slew at
# ss on seven pins, and port 0's input registers below it came out 0.494 ns
# after the register mean. A buffer of the last trunk level, whose loads
# are leaf buffers, moves to the free point nearest the centre of its loads
# when they lie beyond a macro, more than clock_macro_reach away. The upper
# levels stay as built: moved in the same way in a trial, they shortened
# wires that the tree builder had used to balance, and a branch of port 1's
# input registers came 0.43 ns ahead of the register mean. Moved alone, it would hand the crossing to its
# driver's net with all that net's loads (setup -0.289 ns in the trial of
# runs/2026-12-21-far-trunks.rst). It is driven alone instead, by a copy of
# the buffer of its driver's depth in the tree nearest its new place, fed
# from the same net as that buffer and placed beside it. A copy of its own
# driver drove clkbuf_5_5_0_clk_regs over 1,775 um with 0.53 ns of slew at
# global route, and a copy placed halfway loaded the level-2 net and put
# port 0's input registers 0.52 ns after the mean.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_macro {x y {margin 0}} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $box
    }
  }
  return ""
}

proc crosses_macro {x0 y0 x1 y1} {
  for {set step 1} {$step < 100} {incr step} {
    set x [expr {$x0 + $step * ($x1 - $x0) / 100.0}]
    set y [expr {$y0 + $step * ($y1 - $y0) / 100.0}]
    if {[inside_macro $x $y] ne ""} {
      return 1
    }
  }
  return 0
}

# Nearest point to x y outside every macro by the margin, within the core.
proc free_point {x y margin} {
  set box [inside_macro $x $y $margin]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  set best_distance 1e12
  foreach point [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                     [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
    lassign $point px py
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] ||
        [inside_macro $px $py $margin] ne ""} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Clock buffers by their tree, named by its topmost buffer below the port
# buffers, and their depth in it
proc clock_tree_place {inst} {
  set depth 0
  set top $inst
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]] || [string match *_port_* [$driver getName]]} {
      break
    }
    incr depth
    set top $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list [$top getName] $depth]
}
foreach inst [$block getInsts] {
  if {[string match *clkbuf* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]] &&
      ![string match *_port_* [$inst getName]] && [$inst findITerm A] ne "NULL" &&
      [[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
    set tree_place($inst) [clock_tree_place $inst]
    lappend tree_buffers($tree_place($inst)) $inst
  }
}

set macro_side 0
set margin [expr {round($clock_macro_margin * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]] || [string match *_port_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set trunk 1
  set dummies {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
    set load_net [[[$iterm getInst] findITerm X] getNet]
    if {$load_net eq "NULL" || [drives_clock_buffers $load_net]} {
      set trunk 0
      break
    }
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$trunk || $loads < 2} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  lassign [pin_location [$inst findITerm X]] x y
  set reach [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
  if {$reach <= $clock_macro_reach || ![crosses_macro $x $y $centre_x $centre_y]} {
    continue
  }
  set point [free_point $centre_x $centre_y $margin]
  if {$point eq ""} {
    continue
  }
  lassign $point new_x new_y
  set new_x [expr {round($new_x)}]
  set new_y [expr {round($new_y)}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    lassign [$dummy getLocation] dummy_x dummy_y
    $dummy setLocation [expr {$dummy_x + $new_x - $old_x}] [expr {$dummy_y + $new_y - $old_y}]
    $dummy setPlacementStatus PLACED
  }

  # Buffer of the driver's tree and depth nearest the new place
  set source $driver
  lassign [$driver getLocation] driver_x driver_y
  set source_distance [expr {abs($driver_x - $new_x) + abs($driver_y - $new_y)}]
  set candidates [expr {[info exists tree_place($driver)] ? $tree_buffers($tree_place($driver)) : {}}]
  foreach candidate $candidates {
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $new_x) + abs($candidate_y - $new_y)}]
    if {$distance < $source_distance} {
      set source $candidate
      set source_distance $distance
    }
  }

  set name [$source getName]_side[incr macro_side]
  set copy [odb::dbInst_create $block [$source getMaster] $name]
  set copy_net [odb::dbNet_create $block clknet_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $copy_net
  $copy setLocation {*}[$source getLocation]
  $copy setPlacementStatus PLACED
  puts [format "macro side: %s %.0f um from its %d loads across a macro, moved to %.0f %.0f, driven by %s, %.0f um away" \
    [$inst getName] $reach $loads [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $name \
    [expr {$source_distance / double($dbu)}]]
}
puts "trunk buffers moved to their loads' side of a macro: $macro_side"

# LONG CLOCK NETS
# repair_design leaves clock nets alone, and repair_clock_nets only splits
# wires longer than a length it derives from the SDC's 0.5 ns (3,430 um
# here), so the stage holds the spread of each clock net's loads instead.
# Leaf nets of the route table's gated trees ran up to 400 um and gave up
# to 166 ps at tt at sign-off, and a trunk of 19 leaf buffers over 500 um
# gave 0.52 ns at ss. Such a net is halved along its longer side, and the
# second half gets a copy of its buffer, driven from the same net, so every
# register keeps its number of buffers. A leaf's two buffers move to the
# middle of their halves. A trunk's copy stays beside the original, since
# trunk copies moved to their halves left 30 overflows on met3 in the first
# global route. A leaf buffer fed straight from a clock gate is left alone,
# because the gate drives far weaker than a clock buffer. The root net of a
# gated tree, whose buffer the gate drives, is split like any trunk, since
# it takes the copies of every leaf buffer split below it: left whole in
# release run K, such nets carried up to 19 buffers, and 166 of their input
# pins were over the 0.5 ns slew limit at ss. The gate then drives one
# buffer for each half. A second pass splits the root nets that the first
# pass loaded. A gated root net is split from fewer loads than another trunk
# (clock_gated_root_fanout), since it carries the copies of its leaf buffers.
# A trunk spread over more than clock_long_trunk_span is split from fewer
# loads too (clock_long_trunk_fanout), since its wire alone sets its slew.
proc split_clock_net {net} {
  global clock_leaf_span clock_trunk_span clock_trunk_fanout clock_gated_root_fanout
  global clock_long_trunk_span clock_long_trunk_fanout
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list $iterm {*}[pin_location $iterm]]
    }
  }
  if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]] || [string match *_port_buffer* [$driver getName]]} {
    return 0
  }
  set parent ""
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} {
    return 0
  }
  set gated [string match *dlclkp* [[$parent getMaster] getName]]
  if {!$gated && ![string match *clkbuf* [[$parent getMaster] getName]]} {
    return 0
  }
  set span $clock_leaf_span
  foreach load $loads {
    if {[drives_clock_nets [lindex $load 0]]} {
      set span $clock_trunk_span
    }
  }
  if {$gated && $span != $clock_trunk_span} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set fewest [expr {$span == $clock_leaf_span ? 2 : ($gated ? $clock_gated_root_fanout : $clock_trunk_fanout)}]
  if {$span == $clock_trunk_span && !$gated
      && $width + $height > $clock_long_trunk_span * [$block getDefUnits]} {
    set fewest $clock_long_trunk_fanout
  }
  if {[llength $loads] < $fewest} {
    return 0
  }
  if {$width + $height <= $span * [$block getDefUnits]} {
    return 0
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]

  set name [$driver getName]_split[incr ::clock_splits]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block clknet_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach load $second {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  if {$span == $clock_trunk_span} {
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
  } else {
    foreach {inst group} [list $driver $first $copy $second] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  return [expr {1 + [split_clock_net $net] + [split_clock_net $copy_net]}]
}

proc drives_clock_nets {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc split_clock_nets {} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr split [split_clock_net $net]
    }
  }
  puts "long clock nets split: $split"
}

split_clock_nets
split_clock_nets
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
# Measured to an SRAM's origin, the distance also let release run I hang
# g_port[0].u_buffer_manager.input_valid on a leaf whose buffer was 590 um
# away (0.29 ns at tt), so it is measured to the clock pins.
foreach clock [list $core_clock $register_clock] {
  move_port_registers $clock $port_register_skew
}

# The moved registers' leaf nets are split and buffered again where their
# wires grew.
split_clock_nets
split_clock_nets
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

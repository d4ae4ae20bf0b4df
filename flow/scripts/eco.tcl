source [file dirname [info script]]/../backend_settings.tcl

read_corner_libraries [list $slow_corner $fast_corner]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "round"}]

# REPORT
if {$step eq "report"} {
  read_db $backend_dir/7_eco.odb
  set ::clock_tree_built 1
  read_constraints $func_sdc
  extract_corners [list $slow_corner $fast_corner] 7_eco
  report_stage 7_eco
  exit
}

set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$backend_dir/6_final.odb"}]
read_db $eco_db
set ::clock_tree_built 1
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
restrict_to_approved_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# CHECK FIGURES
# Nets are compared by the shapes of their wire (eco_wires.tcl).
source [file join [file dirname [info script]] eco_wires.tcl]

# Clock nets by type or name. Clock buffer cells also drive data nets
# (wire and place buffers of the repairs), so the driver is no sign.
proc is_clock_net {net} {
  expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}
}

# Pins over a slew threshold at ss, by class, with the worst of each.
proc slew_classes {threshold} {
  set counts [dict create clock 0 sram 0 cell 0 diode 0]
  set worst [dict create clock 0.0 sram 0.0 cell 0.0 diode 0.0]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set net [$iterm getNet]
    if {[$master isBlock]} {
      set class sram
    } elseif {$net ne "NULL" && [is_clock_net $net]} {
      set class clock
    } elseif {[string match *diode* [$master getName]]} {
      set class diode
    } else {
      set class cell
    }
    dict incr counts $class
    dict set worst $class [expr {max($slew, [dict get $worst $class])}]
  }
  set text {}
  foreach class {clock sram cell diode} {
    lappend text [format "%s %d (%.3f)" $class [dict get $counts $class] [dict get $worst $class]]
  }
  return [join $text ", "]
}

# Port registers off the mean of all registers of their clock, SRAMs and
# clock gates left out, late arrival at ss. The clock report takes the midpoint of early and late arrival.
proc port_register_offsets {} {
  global core_clock register_clock
  set port_pins [port_register_clock_pins]
  set text {}
  foreach clock [list $core_clock $register_clock] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set cell [get_cells -of_objects $pin]
      if {![string match *dlclkp* [get_property $cell ref_name]]
          && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    set offset(inputs) 0.0
    set offset(outputs) 0.0
    foreach entry $port_pins {
      lassign $entry side pin_clock pin
      if {$pin_clock eq $clock} {
        set offset($side) [expr {max($offset($side), abs([get_property $pin arrival_max_rise] - $mean))}]
      }
    }
    lappend text [format "%s inputs %.3f outputs %.3f" $clock $offset(inputs) $offset(outputs)]
  }
  return [join $text ", "]
}

proc eco_figures {label} {
  global slow_corner fast_corner eco_slew_limit
  set text [format "%s: setup %.3f ns at %s, hold %.3f ns at %s\n" \
    $label [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
  append text "  port registers off the mean (ns): [port_register_offsets]\n"
  append text "  pins over 0.5 ns at ss: [slew_classes 0.5]\n"
  append text "  pins over $eco_slew_limit ns at ss: [slew_classes $eco_slew_limit]"
  puts $text
  return $text
}

# Cells, wires and the pins of each net as they stand before the edits,
# port register moves included.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_wire([$net getName]) [net_wire_text $net]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set net_pins_before([$net getName]) [lsort $pins]
  }
}

# PARASITICS
# Sign-off's own SPEF files when a sign-off run has left them, else our
# extraction with the same rules.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_corners [list $slow_corner $fast_corner] 7_eco_before
}
set setup [slack_ns $slow_corner max]
set hold [slack_ns $fast_corner min]
# Misses are counted from the report, since sta::max_fanout_violation_count
# crashed (signal 11 in CheckFanouts) on the routed database.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {\(VIOLATED\)} [utl::teeStringEnd]]
set before_figures [eco_figures before]
puts [format "before: setup %.3f ns at %s, hold %.3f ns at %s, %d slew, capacitance or fanout misses" \
  $setup $slow_corner $hold $fast_corner $electrical]

# PORT REGISTERS
# The tree stage moves port registers by arrivals estimated from placement.
# In run M the input registers of port 0 were estimated there 0.38 ns off
# the mean of all registers, and came out 0.607 ns after it at sign-off
# (0.5 ns allowed), 0.43 ns on this round's own extraction, below a level-5
# trunk of 1,664 um whose routed slew reached 0.86 ns at ss. The same moves
# run here on the extracted arrivals, for port registers more than
# eco_port_register_skew off. The round routes every net again below, the
# moved clock pins with them.
set port_moves 0
foreach clock [list $core_clock $register_clock] {
  incr port_moves [move_port_registers $clock $eco_port_register_skew]
}

# CLOCK NETS OVER THE LIMIT
# Repair leaves clock nets alone. On the routed database of run AB
# (279973e) the relay from the clock port buffer to the root of the gated
# tree read 0.641 ns at ss on its one load, 1.4 mm away, and a trunk buffer
# 500 um from its 8 leaf buffers read 0.551 ns at them. A clock net with a
# pin over eco_slew_limit on the extraction is mended before the route. A
# relay's net gets a clock buffer halfway to its loads, and so does the net
# of every other relay of the same port buffer, so that each branch below
# the port gains the same delay. Any other driver moves halfway toward the
# centre of its loads, as the tree stage moves far trunk buffers.
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "DIODE"} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set slow_clock_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_slew_limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [is_clock_net $net] && [$net getFirstOutput] ne "NULL"} {
    dict set slow_clock_nets [$net getName] $net
  }
}
set clock_mends 0
set relayed {}
dict for {name net} $slow_clock_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[string match *_port_relay* [$driver getName]]} {
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      set relay [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *_port_relay* [$relay getName]] || [$relay getName] in $relayed} {
        continue
      }
      lappend relayed [$relay getName]
      set relay_net [[$relay findITerm X] getNet]
      lassign [$relay getLocation] x y
      lassign [load_centre $relay_net] centre_x centre_y
      set buffer [odb::dbInst_create $block [$relay getMaster] "[$relay getName]_eco"]
      set buffer_net [odb::dbNet_create $block "[$relay getName]_eco_net"]
      $buffer_net setSigType CLOCK
      foreach load [$relay_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $buffer_net
        }
      }
      [$buffer findITerm A] connect $relay_net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]
      $buffer setPlacementStatus PLACED
      puts "clock relay [$relay getName]: buffer halfway to its loads"
      incr clock_mends
    }
  } elseif {[string match *clkbuf* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lassign [load_centre $net] centre_x centre_y
    $driver setLocation [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]
    unset -nocomplain before([$driver getName])
    puts "clock net $name: [$driver getName] moved halfway to its loads"
    incr clock_mends
  }
}

# NOTHING TO REPAIR
# The round then leaves the database as it is, fill included. So does a
# diagnostic run, whose misses come from routing and not from a few paths.
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0 && $port_moves == 0 && $clock_mends == 0} {
  puts "eco: nothing to repair"
  write_db $backend_dir/7_eco_route.odb
  exit
}
if {$route_diagnostic} {
  puts "eco: diagnostic run, database passed on unchanged"
  write_db $backend_dir/7_eco_route.odb
  exit
}

# ROUTE MODE
# ECO_ROUTE=full, the default, routes every net again below, clock nets
# included, as release 1.1 did. "held" repairs on the routed extraction and
# routes the changed nets in sessions of their own while every other net
# keeps its wire (ECO_HELD_WIRES=all) or the clock nets alone keep theirs
# (clock), releasing held wires in the way of the routed nets session by
# session (eco_keep.tcl, eco_held_route.tcl). On run S's database the held
# route came clean only after eight sessions, about two and a half hours,
# and read setup -0.072 ns and two SRAM pins over the slew limit on the
# round's extraction, so no make target sets it
# (runs/2026-12-22-eco-held-wires.rst, runs/2026-12-23-eco-held-sessions.rst). "kept" routes the changed nets in
# this session among the kept wires; on run Q's database its detailed route
# stopped on DRT-1231 in each of four trials
# (runs/2026-12-22-eco-kept-wires.rst).
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route ni {full held kept}} {
  error "ECO_ROUTE is full, held or kept, not $eco_route"
}
if {$eco_route ne "full"} {
  source [file join [file dirname [info script]] eco_keep.tcl]
} else {

# EDITS
# The repairs are those of the global-route stage, on global-route
# parasitics from a full global route of the routed placement, and the
# design is then routed again in full. Made on the extraction's parasitics,
# the repairs of release run I saw each new net through a wire-load model
# without wire (EST-0027): they put clkbuf_1 cells on 0.23 pF wires, and
# after routing setup read -8.149 ns against -0.566 ns before them. The
# global router reads kept wires as routes and left pins without one
# (EST-0026), on which repair_design stopped (RSZ-0074), so every signal
# wire goes first. An incremental route around the repairs stopped with
# GRT-0232, as in the global-route stage of the second back-end run.
remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# SIZING ON THE EXTRACTION
# The repairs below see global-route parasitics, which in run N read the
# worst ingress path (u_route_lookup.route_port[1]) at least 0.2 ns above
# zero, where routing and extraction gave -0.092 ns. Gates are first sized
# up, and their pins swapped, on the routed extraction itself: no net is
# added or removed, so the extracted parasitics stay valid for every net.
# On run N's routed database this took setup from -0.169 to +0.283 ns in
# 16 s with 59 cells resized. The extraction is read again after the global
# route, since sizing before any global route stopped in the router's
# callback (signal 11 in GlobalRouter::addDirtyNet). The design is routed
# globally again for the resized cells.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$backend_dir/spef/7_eco_before"}]
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef_dir/$corner.spef
}
repair_timing -setup -setup_margin $eco_sizing_margin -sequence sizeup,swap
puts [format "extracted parasitics, sized: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "global-route parasitics: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
repair_design -slew_margin $eco_repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
# Unchanged cells are locked, so only new and resized cells move. Each gets
# its own status back afterwards: set to PLACED, the tap cells of run N
# (LOCKED since the floorplan) became movable, and a later legalisation in
# the round shifted one by 2.3 um, which left an ECO buffer at the start of
# a row segment 16.1 um from the nearest tap (15 um allowed).
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM"} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $unchanged {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# ROUTE
# Every signal net, its wire taken off above, is routed again in full along
# its global route, the changed nets' new ones included. Routing only
# the changed nets and keeping the other wires failed: the router misreads a
# kept wire that carries a wire extension (a DEF point with a third value)
# and refuses the design (DRT-1010, 165 nets in the first ECO round of
# routing run G), and with the 2,191 such wires of routing run H taken off as
# well, its first pass counted 541,624 violations, against 46,038 in the
# first pass of the detailed-route stage's full route, which ended with no
# markers. On run O's database the kept wires were misread only after this
# round's extraction, which writes every wire again as connected paths in
# which a turn runs into a point with its own extension. With the wires
# saved before the extraction and put back as the router wrote them, no
# DRT-1010 was left, and a route of the 178 nets that the repairs changed
# (GRT-0014, routed nets: 178, with every other wire kept) stopped halfway
# through its first pass on the reset pin of a register that the repairs
# had not resized (DRT-1231, RESET_B does not have access point).
puts "eco: [llength $unchanged] cells unchanged, $cleared nets to route again"
# A few overflows that the detailed router clears may stand, as after the
# global-route stage's second pass.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# GLOBAL-ROUTE ANTENNAS
# As in the global-route stage. Without this step the full route of the
# reworked round left 428 nets over the antenna rule, and two rounds of
# diodes after it left 3.
repair_all_antennas
check_placement
global_connect

if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
set drc_report $backend_dir/reports/7_eco_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_arguments
}

# ANTENNAS
# Diodes and the router again in the same session, on the wires that it has
# just laid. The repair takes one iteration on detailed routes (GRT-0121).
# The held route has made its antenna rounds in its own session.
set round 0
while {$eco_route ne "held"
       && [check_antennas -report_file $backend_dir/reports/7_eco_antennas.rpt] > 0 && $round < $antenna_rounds} {
  repair_all_antennas 1
  detailed_route {*}$route_arguments
  incr round
}

# WIRES KEPT
set rerouted 0
set rerouted_clock 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([info exists net_wire($name)] && $net_wire($name) eq [net_wire_text $net])} {
    continue
  }
  incr rerouted
  if {[is_clock_net $net]} {
    incr rerouted_clock
  }
}
write_db $backend_dir/7_eco_route.odb

# AFTER
# The figures are read on the round's own extraction, before fill.
extract_corners [list $slow_corner $fast_corner] 7_eco_after
set after_figures [eco_figures after]

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set channel [open $backend_dir/reports/7_eco_router.rpt w]
puts $channel "router DRC markers: $markers"
puts $channel "antenna violations: [check_antennas]"
puts $channel "nets with a new wire: $rerouted of [llength [array names net_wire]], $rerouted_clock of them clock nets"
puts $channel "ECO round, each on its own extraction:"
puts $channel $before_figures
puts $channel $after_figures
close $channel

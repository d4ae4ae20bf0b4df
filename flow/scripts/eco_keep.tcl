# ECO ROUTE THAT KEEPS WIRES
# Sourced by eco.tcl at its top level when ECO_ROUTE is "kept",
# in place of its full route; the default, "full", takes every wire off and
# routes the whole design again along a new global route.
#
#   kept    Every wire is set aside, the design is routed globally for the
#           repairs' estimates, and the repairs run on the routed
#           extraction. Each net that they leave alone gets its wire back,
#           and only the changed nets are routed again. When the detailed
#           router stops on a pin without an access point (DRT-1231), the
#           wires of that pin's net and of every net whose pins span the pin
#           are taken off as well, and it runs again, up to eco_keep_retries
#           times.
#
# The kept wires must be the router's
# own: in-session extraction writes each wire again as connected paths, which
# the router misreads (DRT-1010), so "kept" wants ECO_SPEF_DIR, the SPEF
# files of a separate extraction of the same database.

if {![info exists ::env(ECO_SPEF_DIR)]} {
  error "ECO_ROUTE=$eco_route needs ECO_SPEF_DIR, the SPEF files of a separate extraction"
}
set keep_spef_dir $::env(ECO_SPEF_DIR)
set keep_slew_margin [expr {[info exists ::env(ECO_KEEP_SLEW_MARGIN)] ? $::env(ECO_KEEP_SLEW_MARGIN) : $eco_keep_slew_margin}]

# WIRES SET ASIDE
# Every wire is detached from its net and kept, so that the global router
# routes the whole design and every net has a global route for the repairs'
# estimates. A global route of the wired design routes no net, and
# repair_design then stopped on a net without one (RSZ-0074, found route to
# 1 pins, expected 2).
remove_fillers
set detached {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    lappend detached [list [$net getName] $wire]
  }
}
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# REPAIRS ON THE EXTRACTION
# Global-route estimates first, then the extraction over them, so that the
# nets that the repairs change are estimated from their global routes and
# every other net is seen as routed.
estimate_parasitics -global_routing
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $keep_spef_dir/$corner.spef
}
repair_timing -setup -setup_margin $eco_sizing_margin -sequence sizeup,swap
puts [format "keep: extracted parasitics, sized: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
repair_design -slew_margin $keep_slew_margin -cap_margin $repair_cap_margin -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
puts [format "keep: extracted parasitics, repaired: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]

# LEGALIZE
# As in the full round: unchanged cells are locked, and each gets its own
# status back afterwards.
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

# CHANGED NETS
# A net changes when one of its pins is on a new, resized or moved cell, or
# when its pins are not those it had before the edits.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched [expr {![info exists net_pins_before($name)]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed_insts $inst_name]} {
      set touched 1
    }
  }
  if {$touched || [lsort $pins] ne $net_pins_before($name)} {
    lappend changed_nets $net
  }
}
set changed_clock 0
set changed_names {}
foreach net $changed_nets {
  dict set changed_names [$net getName] 1
  if {[is_clock_net $net]} {
    incr changed_clock
  }
}
puts "keep: [dict size $changed_insts] cells new, resized or moved; [llength $changed_nets] nets changed, $changed_clock of them clock nets"

# WIRES BACK
# Each net that the repairs left alone gets its own wire back. The wires of
# changed nets are destroyed, and the global router routes the nets without
# a wire, those alone.
set cleared 0
set restored 0
foreach entry $detached {
  lassign $entry name wire
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed_names $name] || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  } else {
    $wire attach $net
    incr restored
  }
}
puts "keep: $restored wires put back, $cleared taken off"

# PIN ACCESS
# With the wires of their neighbours kept, pins on changed nets had no
# access point (DRT-1231 on RESET_B of unchanged registers on a changed
# net), and the router went on once the wires of the nets spanning such a
# pin were taken off. So before routing, every signal net whose pins'
# bounding box, widened by eco_keep_span um, holds a pin of a changed net
# loses its wire. Clock nets keep theirs unless ECO_KEEP_CLEAR_CLOCK is 1.
set keep_clear_clock [expr {[info exists ::env(ECO_KEEP_CLEAR_CLOCK)] && $::env(ECO_KEEP_CLEAR_CLOCK)}]
set dbu [$block getDefUnits]
set reach [expr {int($eco_keep_span * $dbu)}]
set bin_size [expr {20 * $dbu}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ([is_clock_net $net] && !$keep_clear_clock)} {
    continue
  }
  set box [$net getTermBBox]
  set x0 [expr {([$box xMin] - $reach) / $bin_size}]
  set x1 [expr {([$box xMax] + $reach) / $bin_size}]
  set y0 [expr {([$box yMin] - $reach) / $bin_size}]
  set y1 [expr {([$box yMax] + $reach) / $bin_size}]
  for {set bx $x0} {$bx <= $x1} {incr bx} {
    for {set by $y0} {$by <= $y1} {incr by} {
      lappend bins($bx,$by) $net
    }
  }
}
set neighbours {}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    set key "[expr {$x / $bin_size}],[expr {$y / $bin_size}]"
    if {![info exists bins($key)]} {
      continue
    }
    foreach other $bins($key) {
      set box [$other getTermBBox]
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
array unset bins
set neighbour_wires 0
set neighbour_clock 0
dict for {name net} $neighbours {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr neighbour_wires
    incr cleared
    if {[is_clock_net $net]} {
      incr neighbour_clock
    }
  }
}
puts "keep: $neighbour_wires wires of nets beside the pins of changed nets taken off, $neighbour_clock of them clock nets"
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
check_placement
global_connect

if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
set drc_report $backend_dir/reports/7_eco_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1]

# Nets whose pins' bounding box, widened by eco_keep_span um, holds a point.
proc nets_spanning {x y} {
  global eco_keep_span
  set block [ord::get_db_block]
  set reach [expr {int($eco_keep_span * [$block getDefUnits])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      lappend found $net
    }
  }
  return $found
}

set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set route_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text]
  puts "keep: detailed route attempt $attempt stopped: $message; [expr {[llength $pins] / 2}] pins without access point"
  if {[llength $pins] == 0 || $attempt >= $eco_keep_retries} {
    error "keep: detailed route stopped after [expr {$attempt + 1}] attempts: $message"
  }
  foreach {line pin} $pins {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "keep: no cell for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    lassign [pin_location $iterm] x y
    set nets [nets_spanning $x $y]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "keep: $pin at ($x, $y): [llength [lsort -unique $nets]] more wires taken off"
  }
  incr attempt
}
puts "keep: detailed route finished after [expr {$attempt + 1}] attempts, $cleared wires taken off in all"

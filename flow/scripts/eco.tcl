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
puts [format "before: setup %.3f ns at %s, hold %.3f ns at %s, %d slew, capacitance or fanout misses" \
  $setup $slow_corner $hold $fast_corner $electrical]

# NOTHING TO REPAIR
# The round then leaves the database as it is, fill included. So does a
# diagnostic run, whose misses come from routing and not from a few paths.
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $backend_dir/7_eco_route.odb
  exit
}
if {$route_diagnostic} {
  puts "eco: diagnostic run, database passed on unchanged"
  write_db $backend_dir/7_eco_route.odb
  exit
}

# Cells and nets as they stand before the edits. A net's signature is each
# of its pins with its cell, master, place and orientation, and the size of
# its wire, which the resizer's undo of a rejected move may have changed.
proc net_signature {net} {
  set wire [$net getWire]
  set terms [list [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count]]}]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [net_signature $net]
  }
}

# EDITS
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
# Unchanged cells are locked, so only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed loses its wires and is routed again, since
# the detailed router keeps existing wires as they are. Comparing the nets
# themselves also catches removed buffers and swapped pins: judged by the
# cells alone, the first ECO round left wires ending where pins had been
# (DRT-1010, non-orthogonal wires, on 15 nets).
array set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([info exists net_before($name)] && $net_before($name) eq [net_signature $net])} {
    continue
  }
  set touched($name) $net
}
foreach {name net} [array get touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $unchanged] cells unchanged, [array size touched] nets to route again"
# A few overflows that the detailed router clears may stand, as after the
# global-route stage's second pass.
global_route -end_incremental -allow_congestion

# ROUTE
# The router refuses a net whose kept wire has a non-orthogonal step
# (DRT-1010): the first ECO round met 166 such steps on nets that kept their
# pins. Those nets lose their wires too and the router starts again.
set drc_report $backend_dir/reports/7_eco_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names {}
  foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {$attempt > 2 || ![llength $names]} {
    error "eco detailed route: $message"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $names] nets with non-orthogonal wires lose them, route again"
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_all_antennas
  detailed_route {*}$route_arguments
  incr round
}

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set channel [open $backend_dir/reports/7_eco_router.rpt w]
puts $channel "router DRC markers: $markers"
puts $channel "antenna violations: [check_antennas]"
close $channel
write_db $backend_dir/7_eco_route.odb

# ECO ROUTE THAT KEEPS WIRES
# Sourced by eco.tcl at its top level when ECO_ROUTE is "held" or "kept",
# in place of its full route; "full" takes every wire off and routes the
# whole design again along a new global route.
#
#   held    Every wire is set aside, the design is routed globally for the
#           repairs' estimates, and the repairs run on the routed
#           extraction. Each net that they leave alone gets its wire back.
#           The patched design goes as DEF to a session of its own
#           (eco_held_route.tcl), in which every kept wire is special
#           wiring that the routers treat as fixed, and only the changed
#           nets are routed. Where held wires stand in the routed nets'
#           way, a new session starts from the same DEF with those nets
#           released too, up to eco_held_sessions sessions. The last
#           session's wires, and any diodes, are copied back into this
#           session's database, shape for shape.
#   kept    As held up to the wires' return, then the detailed router of
#           this session routes the changed nets among the kept wires. When
#           it stops on a pin without an access point (DRT-1231), the wires
#           of that pin's net and of every net whose pins span the pin are
#           taken off as well, and it runs again, up to eco_keep_retries
#           times. On run Q's database it never finished
#           (runs/2026-12-22-eco-kept-wires.rst).
#
# The repairs read the SPEF files of ECO_SPEF_DIR when given, else those of
# the round's own extraction before its edits (spef/7_eco_before). For
# "kept" they must come from a separate extraction: in-session extraction
# writes each wire again as connected paths, which the router misreads
# (DRT-1010). "held" gives the router no kept wire to read.

# Round settings. The repairs see the routed extraction, and new nets are
# estimated from their global routes.
set eco_keep_slew_margin 10     ;# kept: design repair's slew margin, %
set eco_held_slew_margin 20     ;# held: design repair's slew margin, %
set eco_keep_retries 4          ;# kept: detailed routes again after DRT-1231
set eco_keep_span 2.0           ;# kept: um around such a pin for nets whose wires go
set eco_held_halo 0.2           ;# held: um around a changed cell's pin for wires routed again
set eco_held_pin_halo 0.1       ;# held, all wires: um around a pin of a routed net for wires routed again
set eco_held_wires all          ;# held: wires that the route session holds, all or clock
set eco_held_sessions 10        ;# held: route sessions, each with the held nets in the way of the one before released

if {[info exists ::env(ECO_SPEF_DIR)]} {
  set keep_spef_dir $::env(ECO_SPEF_DIR)
} elseif {$eco_route eq "held"} {
  set keep_spef_dir $backend_dir/spef/7_eco_before
} else {
  error "ECO_ROUTE=$eco_route needs ECO_SPEF_DIR, the SPEF files of a separate extraction"
}
if {$eco_route eq "held"} {
  set keep_slew_margin $eco_held_slew_margin
} else {
  set keep_slew_margin $eco_keep_slew_margin
}
if {[info exists ::env(ECO_KEEP_SLEW_MARGIN)]} {
  set keep_slew_margin $::env(ECO_KEEP_SLEW_MARGIN)
}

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

# CLOCK NETS KEPT
# A resized cell changes every net at its pins. In the held round no cell
# may become a register, clock gate, latch or clock buffer of another size,
# so that the registers and the tree keep their cells, no clock net changes
# and every clock wire stays as routed. They are barred as targets
# (set_dont_use) rather than made dont_touch, since repair_design stopped
# on a dont_touch register's scan pin (RSZ-3006, trial of run S's
# database). ECO_CLOCK_CELLS=free leaves them to the repairs.
set clock_cells_fixed [expr {$eco_route eq "held"
  && !([info exists ::env(ECO_CLOCK_CELLS)] && $::env(ECO_CLOCK_CELLS) eq "free")}]
set clock_cell_patterns {
  sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdl* sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv*
  sky130_fd_sc_hd__clkdlybuf*
}
set clock_lib_cells {}
if {$clock_cells_fixed} {
  foreach pattern $clock_cell_patterns {
    set found [get_lib_cells -quiet */$pattern]
    if {[llength $found] == 0} {
      error "keep: no library cell matches $pattern"
    }
    lappend clock_lib_cells {*}$found
  }
  set_dont_use $clock_lib_cells
  puts "keep: [llength $clock_lib_cells] register, latch, clock gate and clock buffer library cells barred from the repairs"
}
repair_timing -setup -setup_margin $eco_sizing_margin -sequence sizeup,swap
puts [format "keep: extracted parasitics, sized: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
repair_design -slew_margin $keep_slew_margin -cap_margin $repair_cap_margin -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
puts [format "keep: extracted parasitics, repaired: setup %.3f ns at %s, hold %.3f ns at %s" \
  [slack_ns $slow_corner max] $slow_corner [slack_ns $fast_corner min] $fast_corner]
# The bar is lifted, and the cells outside the approved subset barred again.
if {$clock_cells_fixed} {
  unset_dont_use $clock_lib_cells
  restrict_to_approved_cells
}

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

if {$eco_route eq "held"} {

# HELD WIRES
# eco_held_wires (ECO_HELD_WIRES) says which wires the route session holds:
# "all" the wires of every net that the repairs left alone, "clock" those of
# the clock nets alone, every signal net being routed again. Holding all
# in one session left about 500 markers between changed and held nets after
# the router's 64 passes, on run S's database; the sessions below release
# the held nets in the way.
set held_wires [expr {[info exists ::env(ECO_HELD_WIRES)] ? $::env(ECO_HELD_WIRES) : $eco_held_wires}]
if {$held_wires ni {all clock}} {
  error "ECO_HELD_WIRES is all or clock, not $held_wires"
}
if {$held_wires eq "clock"} {
  set released 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![is_clock_net $net]} {
      odb::dbWire_destroy [$net getWire]
      lappend changed_nets $net
      incr cleared
      incr released
    }
  }
  puts "keep: $released wires of signal nets taken off, to be routed again"
}

# WIRES ON CHANGED PINS
# A held wire on li1 or met1, or a via down to them, on a pin of a new,
# resized or moved cell would short it or bar its access. Each net with such
# a shape within eco_held_halo um of such a pin is routed again with the
# changed nets.
#
# When every unchanged wire is held, the routed nets also reach their pins
# on unchanged cells through met1. On run S's database, 325 of the first
# route session's 373 markers lay within 0.3 um of a pin of a net that they
# named, and releasing nets marker by marker took six sessions to come down
# to 12 markers (runs/2026-12-23-eco-held-sessions.rst). So with
# ECO_HELD_WIRES=all, each net with such a shape within eco_held_pin_halo um
# of any pin of a net to be routed is routed again as well, before the first
# session.
set dbu [$block getDefUnits]
if {[info exists ::env(ECO_HELD_HALO)]} {
  set eco_held_halo $::env(ECO_HELD_HALO)
}
proc release_near_pins {iterms halo_um} {
  upvar changed_nets changed_nets cleared cleared
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {int($halo_um * $dbu)}]
  set bin_size [expr {10 * $dbu}]
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $outline x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        lappend pin_bins($bx,$by) $outline
      }
    }
  }
  set low_layers {li1 met1}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        set layer [[$shape cget -layer] getName]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set layer [[$via getBottomLayer] getName]
        }
        if {$layer ni $low_layers} {
          continue
        }
        for {set bx [expr {[$box xMin] / $bin_size}]} {!$hit && $bx <= [$box xMax] / $bin_size} {incr bx} {
          for {set by [expr {[$box yMin] / $bin_size}]} {!$hit && $by <= [$box yMax] / $bin_size} {incr by} {
            if {![info exists pin_bins($bx,$by)]} {
              continue
            }
            foreach outline $pin_bins($bx,$by) {
              lassign $outline x0 y0 x1 y1
              if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend crossing $net
    }
  }
  set crossing_clock 0
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
    lappend changed_nets $net
    incr cleared
    if {[is_clock_net $net]} {
      incr crossing_clock
    }
  }
  return [list [llength $crossing] $crossing_clock]
}
set cell_pins {}
dict for {name flag} $changed_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend cell_pins {*}[$inst getITerms]
  }
}
lassign [release_near_pins $cell_pins $eco_held_halo] crossing crossing_clock
puts "keep: $crossing more nets with a wire on a pin of a changed cell routed again, $crossing_clock of them clock nets"
if {$held_wires eq "all"} {
  set net_pins {}
  foreach net $changed_nets {
    lappend net_pins {*}[$net getITerms]
  }
  lassign [release_near_pins $net_pins $eco_held_pin_halo] crossing crossing_clock
  puts "keep: $crossing more nets with a wire within $eco_held_pin_halo um of a pin of a net to be routed routed again, $crossing_clock of them clock nets"
}

# HELD ROUTE
# The patched design, fillers out, goes as DEF to a session of its own with
# the names of the changed nets, at the detailed router's thread count.
set held_def $backend_dir/7_eco_held.def
set held_nets $backend_dir/7_eco_held_nets.txt
write_def $held_def
set channel [open $held_nets w]
foreach net $changed_nets {
  puts $channel [$net getName]
}
close $channel
set held_threads [expr {[info exists ::env(DETAILED_ROUTE_THREADS)] ? $::env(DETAILED_ROUTE_THREADS) : [thread_count]}]
source [file join [file dirname [info script]] eco_held_key.tcl]

# Each session routes from the same DEF. One that finds held wires in the
# routed nets' way names them and ends; the next starts with those nets
# released as well, up to eco_held_sessions sessions. Each session has its
# own log, marker reports and result, and a result whose key matches its
# inputs is taken as it is.
set release_names {}
set session 1
while 1 {
  set held_release $backend_dir/7_eco_held_release_$session.txt
  set held_result $backend_dir/7_eco_held_route_$session.tcl
  set held_log $backend_dir/logs/7_eco_held_route_$session.log
  set held_drc $backend_dir/reports/7_eco_held_drc_$session.rpt
  file mkdir [file dirname $held_log]
  set channel [open $held_release w]
  foreach name $release_names {
    puts $channel $name
  }
  close $channel
  set env_threads [expr {[info exists ::env(DETAILED_ROUTE_THREADS)] ? $::env(DETAILED_ROUTE_THREADS) : ""}]
  set ::env(DETAILED_ROUTE_THREADS) $held_threads
  set held_key [eco_held_key $held_def $held_nets $held_release]
  if {$env_threads eq ""} {
    unset ::env(DETAILED_ROUTE_THREADS)
  }
  set result_key ""
  if {[file exists $held_result]} {
    set channel [open $held_result r]
    set first [gets $channel]
    close $channel
    if {[lindex $first 0] eq "key"} {
      set result_key [lindex $first 1]
    }
  }
  if {$result_key eq $held_key} {
    puts "keep: route session $session's result for these inputs is there already (key $held_key), taken as it is"
  } else {
    file delete -force $held_result
    puts "keep: route session $session, [llength $release_names] held nets released, log $held_log"
    set failed [catch {
      exec env ECO_HELD_DEF=$held_def ECO_HELD_NETS=$held_nets ECO_HELD_RELEASE=$held_release \
        ECO_HELD_RESULT=$held_result ECO_HELD_DRC=$held_drc \
        DETAILED_ROUTE_THREADS=$held_threads BACKEND_THREADS=$held_threads \
        [info nameofexecutable] -no_init -no_splash -threads $held_threads -exit \
        [file join [file dirname [info script]] eco_held_route.tcl] > $held_log 2>@1
    } message]
    if {$failed || ![file exists $held_result]} {
      error "keep: route session $session failed ([expr {$failed ? $message : {no result}}]); see $held_log"
    }
  }
  set channel [open $held_result r]
  set restart {}
  foreach record [split [string trim [read $channel]] \n] {
    if {[lindex $record 0] eq "restart"} {
      lappend restart [lindex $record 1]
    }
  }
  close $channel
  if {[llength $restart] == 0} {
    break
  }
  puts "keep: route session $session found [llength $restart] held nets in the way: [join $restart { }]"
  if {$session >= $eco_held_sessions} {
    error "keep: held wires still in the way after $session route sessions; see $held_log"
  }
  lappend release_names {*}$restart
  incr session
}
file delete -force $backend_dir/reports/7_eco_drc.rpt
if {[file exists $held_drc]} {
  file copy $held_drc $backend_dir/reports/7_eco_drc.rpt
}

# WIRES AND CELLS BACK
# Diodes first, placed and connected as in the route session, then each
# changed net's wire, code for code. Each copied wire must have the shapes
# that it had there.
set tech [[ord::get_db] getTech]
set channel [open $held_result r]
set records [split [string trim [read $channel]] \n]
close $channel
set summary ""
set copied 0
set released_count 0
set released_clock 0
set new_cells 0
foreach record $records {
  switch -- [lindex $record 0] {
    key {
      if {[lindex $record 1] ne $held_key} {
        error "keep: the route session's result has key [lindex $record 1], not $held_key"
      }
    }
    cell {
      lassign $record - name master_name x y orient connections
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "keep: no master $master_name for new cell $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [$block findNet $net_name]
      }
      incr new_cells
    }
    release {
      set net [$block findNet [lindex $record 1]]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "keep: released net [lindex $record 1] is missing or has no wire"
      }
      odb::dbWire_destroy [$net getWire]
      lappend changed_nets $net
      incr released_count
      if {[is_clock_net $net]} {
        incr released_clock
      }
    }
    wire {
      lassign $record - name ops shapes
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "keep: changed net $name is missing or already wired"
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      set ids [dict create]
      set count [llength $ops]
      for {set k 0} {$k < $count} {incr k} {
        set op [lindex $ops $k]
        set fields [lrange $op 1 end]
        switch -- [lindex $op 0] {
          PATH {
            lassign $fields layer type
            set layer [$tech findLayer $layer]
            set next [lindex $ops [expr {$k + 1}]]
            if {[lindex $next 0] eq "RULE"} {
              set ndr [$block findNonDefaultRule [lindex $next 1]]
              if {$ndr eq "NULL"} {
                set ndr [$tech findNonDefaultRule [lindex $next 1]]
              }
              set rule [$ndr getLayerRule $layer]
              $encoder newPath $layer $type $rule
              incr k
            } else {
              $encoder newPath $layer $type
            }
          }
          JUNCTION {
            lassign $fields junction type
            $encoder newPath [dict get $ids $junction] $type
          }
          SHORT {
            lassign $fields junction layer type
            $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
          }
          POINT {
            lassign $fields id x y
            dict set ids $id [$encoder addPoint $x $y]
          }
          POINT_EXT {
            lassign $fields id x y ext
            dict set ids $id [$encoder addPoint $x $y $ext]
          }
          VIA {
            lassign $fields id via
            dict set ids $id [$encoder addVia [$block findVia $via]]
          }
          TECH_VIA {
            lassign $fields id via
            dict set ids $id [$encoder addTechVia [$tech findVia $via]]
          }
          RECT {
            $encoder addRect {*}$fields
          }
          ITERM {
            lassign $fields inst_name pin
            $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
          }
          BTERM {
            $encoder addBTerm [$block findBTerm [lindex $fields 0]]
          }
          default {
            error "keep: net $name has wire code [lindex $op 0], which the round does not copy"
          }
        }
      }
      $encoder end
      if {[net_wire_text $net] ne $shapes} {
        error "keep: the wire of $name differs from the route session's"
      }
      incr copied
    }
    summary {
      set summary [lrange $record 1 end]
    }
    default {
      error "keep: unread line in $held_result: [string range $record 0 80]"
    }
  }
}
if {$summary eq ""} {
  error "keep: $held_result has no summary"
}
lassign $summary held_count held_clock routed_count cell_count markers antennas
if {$copied != $routed_count || $new_cells != $cell_count} {
  error "keep: copied $copied wires and $new_cells cells, the route session wrote $routed_count and $cell_count"
}
puts "keep: $copied wires of changed nets and $new_cells new cells copied; $released_count held nets released in the route session ($released_clock clock nets); $held_count wires held, $markers DRC markers, $antennas antenna violations in the route session"
check_placement
global_connect
set drc_report $backend_dir/reports/7_eco_drc.rpt

} else {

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
}

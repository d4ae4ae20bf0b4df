# ECO ROUTE OF THE CHANGED NETS, EVERY OTHER WIRE HELD
# A session of its own, started by eco_keep.tcl when ECO_ROUTE is "held".
# It reads the patched design as DEF, written by the round after its
# repairs: every net that the repairs left alone carries its routed wire,
# and the changed nets carry none. Each held wire becomes the special
# wiring of its net, which the global and detailed routers treat as fixed
# shapes of that net and do not route. Only the changed nets are routed, and
# antenna repair places its diodes with every other cell fixed. The changed
# nets' wires and the new diodes are written as a Tcl file, which the round
# applies to its own database.
#
# The sign-off tool's notes on closing (ECOs) report that such a session
# crashes when it starts from the .odb; the DEF also keeps the round's own
# database out of it.

source [file dirname [info script]]/../backend_settings.tcl
source [file dirname [info script]]/eco_wires.tcl

if {[info exists ::env(DETAILED_ROUTE_THREADS)]} {
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
}
set held_def $::env(ECO_HELD_DEF)
set held_nets_file $::env(ECO_HELD_NETS)
set held_release_file $::env(ECO_HELD_RELEASE)
set held_result $::env(ECO_HELD_RESULT)
set drc_report $::env(ECO_HELD_DRC)
source [file dirname [info script]]/eco_held_key.tcl
set held_key [eco_held_key $held_def $held_nets_file $held_release_file]
set eco_held_route_iterations 16 ;# detailed router's passes in each route of the session
set eco_held_rounds 4           ;# routes again after adding diodes or for markers between routed nets

foreach lef [concat [list $tech_lef $cell_lef] $sram_antenna_lefs] {
  read_lef $lef
}
read_def $held_def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# CHANGED NETS
set channel [open $held_nets_file r]
set changed_names [split [string trim [read $channel]] \n]
close $channel
set changed {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: changed net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "held route: changed net $name still has a wire"
  }
  dict set changed $name $net
}

# RELEASED NETS
# Nets whose held wire stood in the way of the routed nets in an earlier
# session of this round (ECO_HELD_RELEASE, one name a line, maybe none).
# Their wires go here, before any route, and they are routed with the
# changed nets.
set channel [open $held_release_file r]
set release_names [split [string trim [read $channel]] \n]
close $channel
set released {}
set released_clock 0
foreach name $release_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed $name]} {
    error "held route: net $name to release is missing, has no wire or is a changed net"
  }
  odb::dbWire_destroy [$net getWire]
  dict set changed $name $net
  lappend released $name
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
    incr released_clock
  }
}

# HELD WIRES
# Each shape of a held wire, segment or via, becomes a special box of its
# net, and the net becomes special.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set held 0
set held_clock 0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    incr held_clock
  }
}
puts "held route: $held wires held as special wiring ($held_clock clock nets, $held_boxes shapes), [dict size $changed] nets to route, [llength $released] of them released held nets ($released_clock clock nets)"

# ROUTE
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# Cells placed before this session stay where they are while diodes go in.
proc repair_antennas_in_place {iterations} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend moved [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus FIRM
    }
  }
  repair_all_antennas $iterations
  foreach entry $moved {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}
# check_placement is left to the round: here it fails on every cell under
# held wiring (DPL-0010, blocked layers), which is special wiring only in
# this session.
repair_antennas_in_place 0

# ECO_HELD_ITERATIONS caps the detailed router's passes, for a look at its
# markers; the round never sets it.
if {[info exists ::env(ECO_HELD_ITERATIONS)]} {
  set detailed_route_iterations $::env(ECO_HELD_ITERATIONS)
}
set antenna_report [file rootname $drc_report]_antennas.rpt

# HELD WIRES IN THE WAY
# Each route stops after eco_held_route_iterations passes. With the clock
# wires held on run S's database the first route's markers stood between 28
# and 57 from the 13th pass to the 55th, where it was stopped, and the
# router's stubborn-tile passes there took 25 minutes each: 33 met1 spacing
# markers between routed nets and 14 held clock nets after 16 passes.
# Releasing such nets inside this session failed both ways tried on that
# database. Reconnecting a pin of each inside an incremental global route
# crashed the global router (signal 11 in grt::GlobalRouter::addDirtyNet
# from odb::dbITerm::disconnect), which holds no special net; a plain global
# route of the released nets alone gave a guide that missed a clock pin
# (DRT-0218 on clknet_leaf_202_clk_regs). So the session names the held nets
# in the way and ends, and the round starts a new session from the same DEF
# with them released before any route.
#
# Releasing only the held nets that the markers name moved the markers
# without ending them: holding every unchanged wire on run S's database, 373
# markers named 220 held nets, then 49 named 22 and 46 named 19, three
# quarters of them within 10 um of the first session's markers; with the
# clock wires held, the second session's 20 markers lay between routed nets
# alone, where the first session's had been. So a held net counts as in the
# way when the markers name it or when any of its shapes lies within
# eco_held_window um of a marker, on any layer. With a window of 3 um the
# markers halved from session to session (373, 257, 130, 64, 27, 12 in six
# sessions), and none lay within 3 um of an earlier session's, but a fifth
# to two fifths lay within 10 um and nearly all within 30 um: each release
# moved the conflict just out of reach. A window of 10 um released 7,285
# held nets around the first session's 379 markers, against 2,378 at 3 um.
# Antennas get diodes as in the flow's other rounds, and markers with no
# held net near them further routes, up to eco_held_rounds. Each route's
# marker report is kept, numbered, beside drc_report.
set eco_held_window 10.0 ;# um around a marker within which held nets are released
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $report]]
}
proc held_in_way {report block window} {
  set in_way {}
  if {![file exists $report]} {
    return $in_way
  }
  set text [exec cat $report]
  foreach {- names} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source $names {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set in_way [$net getName] 1
      }
    }
  }
  set dbu [$block getDefUnits]
  set reach [expr {int($window * $dbu)}]
  set bin_size [expr {10 * $dbu}]
  set boxes [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $boxes] / 5 != [marker_count $report]} {
    error "held route: [marker_count $report] markers in $report, [expr {[llength $boxes] / 5}] boxes read"
  }
  foreach {- x0 y0 x1 y1} $boxes {
    set window_box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    lassign $window_box wx0 wy0 wx1 wy1
    for {set bx [expr {$wx0 / $bin_size}]} {$bx <= $wx1 / $bin_size} {incr bx} {
      for {set by [expr {$wy0 / $bin_size}]} {$by <= $wy1 / $bin_size} {incr by} {
        lappend windows($bx,$by) $window_box
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $in_way [$net getName]]} {
      continue
    }
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set sx0 [$sbox xMin]
        set sy0 [$sbox yMin]
        set sx1 [$sbox xMax]
        set sy1 [$sbox yMax]
        for {set bx [expr {$sx0 / $bin_size}]} {!$hit && $bx <= $sx1 / $bin_size} {incr bx} {
          for {set by [expr {$sy0 / $bin_size}]} {!$hit && $by <= $sy1 / $bin_size} {incr by} {
            if {![info exists windows($bx,$by)]} {
              continue
            }
            foreach window_box $windows($bx,$by) {
              lassign $window_box wx0 wy0 wx1 wy1
              if {$sx0 <= $wx1 && $sx1 >= $wx0 && $sy0 <= $wy1 && $sy1 >= $wy0} {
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
      if {$hit} {
        break
      }
    }
    if {$hit} {
      dict set in_way [$net getName] 1
    }
  }
  return [dict keys $in_way]
}
set route_iterations [expr {min($eco_held_route_iterations, $detailed_route_iterations)}]
set route_arguments [list -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
set round 0
set in_way {}
while 1 {
  file delete -force $drc_report
  detailed_route {*}$route_arguments
  if {[file exists $drc_report]} {
    file copy -force $drc_report [file rootname $drc_report]_$round.rpt
  }
  set markers [marker_count $drc_report]
  set antennas [check_antennas -report_file $antenna_report]
  set in_way [held_in_way $drc_report $block $eco_held_window]
  puts "held route: route $round, $markers markers, [llength $in_way] held nets named by them or within $eco_held_window um, $antennas antenna violations"
  if {[llength $in_way] > 0 || ($markers == 0 && $antennas == 0) || $round >= $eco_held_rounds} {
    break
  }
  if {$antennas > 0} {
    repair_antennas_in_place 1
  }
  incr round
}
if {[llength $in_way] > 0} {
  set channel [open $held_result.part w]
  puts $channel [list key $held_key]
  foreach name $in_way {
    puts $channel [list restart $name]
  }
  close $channel
  file rename -force $held_result.part $held_result
  puts "held route: [llength $in_way] held nets in the way ([join $in_way { }]); the round starts a new session with them released"
  exit
}

# RESULT
# New cells with their connections, then each changed net's wire as the
# decoder reads it: PATH, JUNCTION, SHORT, POINT, POINT_EXT, VIA, TECH_VIA,
# RECT, ITERM, BTERM and RULE. Any other code stops the session.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set channel [open $held_result.part w]
puts $channel [list key $held_key]
foreach name $released {
  puts $channel [list release $name]
}
set new_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $insts_before [$inst getName]]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  set location [$inst getLocation]
  puts $channel [list cell [$inst getName] [[$inst getMaster] getName] \
    [lindex $location 0] [lindex $location 1] [$inst getOrient] $connections]
  incr new_cells
}
set decoder [odb::dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      error "held route: net $name, not a changed net, has a wire"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "held route: changed net $name has no wire"
    }
    continue
  }
  set ops {}
  set raw 0
  set raw_length [$wire length]
  $decoder begin $wire
  while 1 {
    set code [lindex $opcodes [$decoder next]]
    set id [$decoder getJunctionId]
    switch -- $code {
      PATH {
        lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      }
      SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      POINT {
        lappend ops [list POINT $id {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend ops [list VIA $id [[$decoder getVia] getName]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA $id [[$decoder getTechVia] getName]]
      }
      RECT {
        # getRect returns through reference arguments, which Tcl cannot
        # pass, so the rectangle is read from the wire's own entries: each
        # RECT code (14 under the opcode mask 0x1F) holds its first delta,
        # and the three operands (code 11) after it the others, in the
        # decoder's order.
        while {$raw < $raw_length && ([$wire getOpcode $raw] & 31) != 14} {
          incr raw
        }
        if {$raw + 3 >= $raw_length} {
          error "held route: net $name has a RECT code that its wire data lacks"
        }
        set deltas [list [$wire getData $raw]]
        for {set k 1} {$k <= 3} {incr k} {
          if {([$wire getOpcode [expr {$raw + $k}]] & 31) != 11} {
            error "held route: net $name has a RECT code without its three operands"
          }
          lappend deltas [$wire getData [expr {$raw + $k}]]
        }
        incr raw 4
        lappend ops [list RECT {*}$deltas]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend ops [list BTERM [[$decoder getBTerm] getName]]
      }
      RULE {
        lappend ops [list RULE [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      END_DECODE {
        break
      }
      default {
        error "held route: net $name has wire code $code, which the round does not copy"
      }
    }
  }
  puts $channel [list wire $name $ops [net_wire_text $net]]
  incr wired
}
set markers [marker_count $drc_report]
set antennas [check_antennas]
puts $channel [list summary $held $held_clock $wired $new_cells $markers $antennas]
close $channel
file rename -force $held_result.part $held_result
puts "held route: $wired changed nets routed, $new_cells new cells, $markers DRC markers, $antennas antenna violations"

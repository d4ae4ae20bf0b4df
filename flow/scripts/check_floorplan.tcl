source [file dirname [info script]]/../settings.tcl

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $pnr_dir/3_2_scan_chains.odb
}
if {![file exists $database]} {
  puts "FAIL: $database not found"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [[$db getTech] getManufacturingGrid]

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# OUTLINE
# The core is the outline, and the die adds the pin margin.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check {abs($ratio - $aspect_ratio) < 0.002} [format "core %.2f x %.2f um, aspect %.4f (target %.2f)" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ratio $aspect_ratio]
set margins [list $core_x0 $core_y0 [expr {$die_width - $core_x1}] [expr {$die_height - $core_y1}]]
check {[lindex [lsort -real $margins] 0] >= $core_margin && [lindex [lsort -real $margins] end] < $core_margin + 3} \
  [format "die %.2f x %.2f um, margins %.2f %.2f %.2f %.2f um" $die_width $die_height {*}$margins]

# UTILIZATION
# Standard cells with taps plus macros over the core area.
set cell_area_placed 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area_placed [expr {$cell_area_placed + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set used [expr {($cell_area_placed + $macro_area) / $core_area}]
check {$unplaced == 0} "$unplaced instances unplaced"
check {abs($used - $utilization) <= $utilization_tolerance} [format \
  "utilization %.1f%% (target %.0f%% +/- %.0f), cells %.0f um2, macros %.0f um2" \
  [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] \
  $cell_area_placed $macro_area]

# BUFFER SRAMS
proc box {inst} {
  set bbox [$inst getBBox]
  list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]
}

proc on_grid {value} {
  global grid dbu
  expr {round($value * $dbu) % $grid == 0}
}

proc top_on_pitch {top} {
  global macro_top_pitch macro_top_offset
  set rest [expr {fmod($top - $macro_top_offset, $macro_top_pitch)}]
  expr {$rest < 0.001 || $rest > $macro_top_pitch - 0.001}
}

set macros {}
array unset port_srams
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {$master eq $buffer_macro && [regexp $buffer_port_pattern [$inst getName] -> port]} {
    lappend port_srams($port) [$inst getName]
  }
}
check {[lsort [array names port_srams]] eq {0 1 2 3}} "buffer SRAMs found for ports [lsort [array names port_srams]]"

set west_column {}
set east_column {}
foreach port [lsort [array names port_srams]] {
  set pair $port_srams($port)
  check {[llength $pair] == 2 && [llength [lsearch -all $pair $west_sram_pattern]] == 1} \
    "port $port has buffer SRAMs $pair"
  set expected [expr {$port % 2 ? "MX" : "R0"}]
  foreach name $pair {
    set column [expr {[string match $west_sram_pattern $name] ? "west" : "east"}]
    set inst [$block findInst $name]
    lassign [box $inst] x0 y0 x1 y1
    set row($port,$column) [list $x0 $y0 $x1 $y1]
    lappend ${column}_column $x0
    check {[$inst getOrient] eq $expected} "$name $column, row $port, orientation [$inst getOrient] (expected $expected)"
    check {[on_grid $x0] && [on_grid $y0]} [format "%s on the manufacturing grid at (%.3f, %.3f)" $name $x0 $y0]
    check {[top_on_pitch $y1]} [format "%s top edge %.3f = %.1f k + %.1f um" $name $y1 $macro_top_pitch $macro_top_offset]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  }
}

if {[array size row] == 8} {
  check {[llength [lsort -unique $west_column]] == 1 && [llength [lsort -unique $east_column]] == 1} \
    "each column at one x"
  set west_x [lindex $west_column 0]
  check {abs($west_x - $core_x0 - $west_region) < 1.0} [format "west region %.1f um (target %.0f)" \
    [expr {$west_x - $core_x0}] $west_region]
  set column_gap [expr {[lindex $row(0,east) 0] - [lindex $row(0,west) 2]}]
  check {$column_gap >= $channel} [format "column channel %.2f um" $column_gap]
  for {set port 0} {$port < 3} {incr port} {
    set gap [expr {[lindex $row([expr {$port + 1}],west) 1] - [lindex $row($port,west) 3]}]
    check {$gap >= $channel} [format "channel between rows %d and %d: %.2f um" $port [expr {$port + 1}] $gap]
  }
  set south [expr {[lindex $row(0,west) 1] - $core_y0}]
  set north [expr {$core_y1 - [lindex $row(3,west) 3]}]
  check {$south >= $outer_strip && $north >= $outer_strip} [format "outer strips %.2f and %.2f um" $south $north]
  set field_east [lindex $row(0,east) 2]
}

# SCHEDULE SRAM
set schedules {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $schedule_macro} {
    lappend schedules $inst
  }
}
check {[llength $schedules] == 1} "[llength $schedules] schedule SRAM"
foreach inst $schedules {
  lassign [box $inst] x0 y0 x1 y1
  check {[$inst getOrient] eq "MX"} "schedule SRAM orientation [$inst getOrient], read pins south"
  check {[info exists field_east] && $x0 - $field_east >= $channel && $y0 > ($core_y0 + $core_y1) / 2} \
    [format "schedule SRAM at (%.1f, %.1f), north end of the east region" $x0 $y0]
  check {[info exists row(3,west)] && abs($y1 - [lindex $row(3,west) 3]) < 0.001 && [on_grid $x0] && [on_grid $y0]} \
    [format "schedule SRAM top edge %.3f, level with row 3" $y1]
}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  check {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} "[$inst getName] inside the core"
}

# KEEP-OUTS
# No row, and so no tap or legal cell, within the keep-out of a macro.
set intruders 0
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_keepout + 0.01}]
  set y0 [expr {$y0 - $macro_keepout + 0.01}]
  set x1 [expr {$x1 + $macro_keepout - 0.01}]
  set y1 [expr {$y1 + $macro_keepout - 0.01}]
  foreach db_row [$block getRows] {
    set rect [$db_row getBBox]
    if {[microns [$rect xMin]] < $x1 && [microns [$rect xMax]] > $x0 &&
        [microns [$rect yMin]] < $y1 && [microns [$rect yMax]] > $y0} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders rows inside a macro keep-out of $macro_keepout um"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check {$soft == 8} "$soft soft blockages over the channel mouths (expected 8)"

# PINS
# Side of each pin from its name, port p at the height of buffer row p.
proc expected_side {name} {
  switch -glob $name {
    rx* { return west }
    tx* { return east }
    tc_* - reg_* { return north }
    clk - rst_n - lane_rst_n - scan_* - test_mode { return south }
    VPWR - VGND { return supply }
  }
  return unknown
}

set signal_top [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [expected_side $name]
  if {$side eq "supply"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name ([llength $pins] pins)"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set x0 [microns [$pin_box xMin]]
  set y0 [microns [$pin_box yMin]]
  set x1 [microns [$pin_box xMax]]
  set y1 [microns [$pin_box yMax]]
  set edge unknown
  if {$x0 <= 0.0} {
    set edge west
  } elseif {$x1 >= $die_width} {
    set edge east
  } elseif {$y0 <= 0.0} {
    set edge south
  } elseif {$y1 >= $die_height} {
    set edge north
  }
  set ok [expr {$edge eq $side && [$layer getRoutingLevel] <= $signal_top}]
  if {$ok && [regexp {^[rt]x(\d)_} $name -> port] && [info exists row($port,west)]} {
    set ok [expr {$y0 >= [lindex $row($port,west) 1] && $y1 <= [lindex $row($port,west) 3]}]
  }
  if {$ok && $side eq "north" && [info exists field_east]} {
    set ok [expr {$x0 >= $field_east}]
  }
  if {$ok && $name eq $core_clock && [info exists row(0,west)]} {
    set ok [expr {$x0 >= [lindex $row(0,west) 2] && $x1 <= [lindex $row(0,east) 0]}]
  }
  if {!$ok} {
    lappend misplaced [format "%s (%s, %s at %.1f %.1f)" $name $edge [$layer getName] $x0 $y0]
  }
}
check {[llength $misplaced] == 0} "pin sides, rows and layers: [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# SCAN MUXES
# Source port of a pin through buffers, inverters and clock gates.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flop behind a scan mux: a mux2 with S on the scan enable whose output
# drives only the D pin of a flop, through buffers.
proc scan_mux_flop {mux} {
  if {![string match *__mux2_* [[$mux getMaster] getName]] ||
      [source_port [$mux findITerm S]] ne $::scan_enable_port} {
    return ""
  }
  set net [[$mux findITerm X] getNet]
  while {$net ne "NULL" && ![$net getBTermCount] && [llength [$net getITerms]] == 2} {
    set load [lindex [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] 0]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "D" && [regexp {__df} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {$pin ne "A" || [llength [$inst getITerms]] != 6 || [$inst findITerm X] eq "NULL"} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return ""
}

# READ REGISTERS
# Every register on an SRAM dout pin, and the scan mux in front of it, lies
# within reach of the pin.
set registers 0
set far {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set cells [list [$load getInst]]
      set register [expr {[[$load getMTerm] getName] eq "D"}]
      if {[[$load getMTerm] getName] eq "A0" && [scan_mux_flop [$load getInst]] ne ""} {
        lappend cells [scan_mux_flop [$load getInst]]
        set register 1
      }
      set distance 0.0
      foreach cell $cells {
        set cell_box [$cell getBBox]
        set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        set distance [expr {max($distance,
          [microns [expr {abs($cell_x - [$pin_box xCenter]) + abs($cell_y - [$pin_box yCenter])}]])}]
      }
      incr registers
      if {!$register || $distance > $read_register_reach} {
        lappend far [format "%s %.0f um" [[$load getInst] getName] $distance]
      }
    }
  }
}
check {$registers > 0 && [llength $far] == 0} \
  "$registers loads on SRAM read data, [llength $far] not a register within $read_register_reach um [lrange $far 0 4]"

# LAYERS
# Signals on met1-met4, met5 for the supply straps and pins only.
check {$top_signal_layer eq "met4" && [lindex [split $signal_layers -] end] eq "met4" &&
  [lindex [split $clock_layers -] end] eq "met4"} "flow routes signals on $signal_layers, clocks on $clock_layers"
foreach supply [list $power_net $ground_net] {
  set net [$block findNet $supply]
  set met5 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
          incr met5
        }
      }
    }
  }
  set supply_pin [$block findBTerm $supply]
  set pin_layers {}
  if {$supply_pin ne "NULL"} {
    foreach bpin [$supply_pin getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  check {$met5 > 0 && [lsort -unique $pin_layers] eq "met5"} \
    "$supply: $met5 met5 strap shapes, pins on [lsort -unique $pin_layers]"
}

# SCAN CHAINS
# Scan inputs and output ports fed by a net, through buffers and the AND
# with test_mode in front of each scan output.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A1" && [scan_mux_flop $inst] ne ""} {
        lappend found [scan_mux_flop $inst]
      } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL"} {
        set buffer [expr {[llength [$inst getITerms]] == 6}]
        set gate [expr {[string match *__and2_* [[$inst getMaster] getName]] &&
          [source_port [$inst findITerm B]] eq "test_mode"}]
        set output [$inst findITerm X]
        if {($buffer || $gate) && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
set bad_enables {}
set muxed_flops [dict create]
foreach inst [$block getInsts] {
  set flop [scan_mux_flop $inst]
  if {$flop ne ""} {
    dict set muxed_flops $flop 1
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $muxed_flops $inst]} {
    incr scan_flops
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {[source_port [$inst findITerm SCE]] ne $scan_enable_port} {
      lappend bad_enables [$inst getName]
    }
  } elseif {[regexp {__e?df} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match *sdlclkp* $master] && [source_port [$inst findITerm SCE]] ne $scan_enable_port} {
    lappend bad_enables [$inst getName]
  }
}
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
check {[llength $bad_enables] == 0} "[llength $bad_enables] scan flops or clock gates with SCE off $scan_enable_port [lrange $bad_enables 0 4]"

set chain_count [expr {$core_chains + $register_chains}]
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set expected_clock [expr {$index < $core_chains ? $core_clock : $register_clock}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "fans out to [llength $loads] scan inputs"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    incr length
    set last $load
    lappend clocks [source_port [$load findITerm CLK]]
    set net [[$load findITerm Q] getNet]
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  set first_stage_end [expr {$last ne "" && [odb::dbBoolProperty_find $last sync_first_stage] ne "NULL"}]
  check {$end eq "scan_out\[$index\]" && $length > 0 && $clocks eq $expected_clock && !$first_stage_end} \
    "chain $index: $length flops on $clocks, ends at '$end' from [expr {$last eq "" ? "-" : [$last getName]}]"
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops in $chain_count chains"

if {$failures} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"

source [file dirname [info script]]/../settings.tcl

read_libraries
set step $::env(PLACE_STEP)
switch $step {
  global { read_db $pnr_dir/2_3_power_grid.odb }
  repair { read_db $pnr_dir/3_2_scan_chains.odb }
  timing { read_db $pnr_dir/3_3_repair_design.odb }
}

# Placement and timing repair work on func. Design repair reads flow.sdc,
# where scan_en is free, because repair leaves constant nets alone and
# scan_en drives every flop.
set sdc [expr {$step eq "repair" ? $flow_sdc : $func_sdc}]

# A constraint that matches nothing only warns in read_sdc, so any warning
# stops the flow here.
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_messages]} {
  error "[file tail $sdc] does not read cleanly"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
restrict_to_approved_cells

proc unconstrained_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set endpoints {}
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

# The loads of a net are split among buffers, one for each tile of the
# core that holds loads, each placed at the centre of its loads.
proc buffer_by_tile {net tile master} {
  set block [ord::get_db_block]
  set size [expr {round($tile * [$block getDefUnits])}]
  array set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend groups([expr {$x / $size}],[expr {$y / $size}]) $iterm
    }
  }
  set index 0
  foreach key [array names groups] {
    set loads $groups($key)
    set branch [odb::dbNet_create $block "[$net getName]_tile_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    set buffer [odb::dbInst_create $block $master "[$net getName]_tile_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "[$net getName]: split over $index tile buffers"
}

# GLOBAL PLACEMENT
# Scan inputs (SCD) stay open until the chains are stitched.
if {$step eq "global"} {
  set open_endpoints [lsearch -all -inline -not [unconstrained_endpoints] */SCD]
  if {[llength $open_endpoints]} {
    error "unconstrained endpoints: [lrange $open_endpoints 0 9]"
  }

  # READ REGISTERS
  # SRAM read data is valid only about 0.5 ns after the falling edge, and a
  # dout pin drives at most 27.6 fF. Each register on a dout pin, with the
  # scan mux in front of it, is put beside the pin, just outside the
  # keep-out, and held there through global placement. The nets from the pin
  # to the register are marked dont_touch, so that no buffer comes between.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set read_registers {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_box [$macro getBBox]
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      [$iterm getNet] setDoNotTouch 1
      foreach load [[$iterm getNet] getITerms] {
        set cells {}
        set register [$load getInst]
        if {[[$load getMTerm] getName] eq "A0" && [string match *__scan_mux [$register getName]]} {
          [[$register findITerm X] getNet] setDoNotTouch 1
          set cells [list $register]
          set register [$block findInst [regsub {__scan_mux$} [$register getName] ""]]
        } elseif {[[$load getMTerm] getName] ne "D"} {
          continue
        }
        lappend cells $register
        set height [[$register getMaster] getHeight]
        set gap [expr {round(($macro_keepout + 1.0) * $dbu)}]
        if {[$pin_box yMin] > $middle} {
          set y [expr {[$macro_box yMax] + $gap}]
        } else {
          set y [expr {[$macro_box yMin] - $gap - $height}]
        }
        set x [expr {[$pin_box xCenter] - [[[lindex $cells 0] getMaster] getWidth] / 2}]
        foreach cell $cells {
          $cell setLocation $x $y
          $cell setPlacementStatus FIRM
          lappend read_registers $cell
          incr x [[$cell getMaster] getWidth]
        }
      }
    }
  }
  puts "read registers and scan muxes beside their pins: [llength $read_registers]"

  # HIGH-FANOUT NETS
  # Repair builds a Steiner tree over every load of a net for each buffer it
  # adds, and did not finish the 8,800 loads of scan_en and the core reset.
  # A first placement without timing gives their loads a place, and those
  # nets are split by tile before the timing-driven placement starts over.
  global_placement -density $place_density -pad_left 1 -pad_right 1
  set master [[ord::get_db] findMaster $fanout_buffer]
  foreach net [$block getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        set clocked 1
        break
      }
    }
    if {![$net isSpecial] && !$clocked && [$net getITermCount] > $high_fanout} {
      buffer_by_tile $net $fanout_tile $master
    }
  }
  global_connect

  # SCAN MUX NETS
  # Timing-driven placement buffered the net from a scan mux to its flop
  # while the two still lay apart, so these nets are dont_touch until the
  # placement is done.
  set mux_nets {}
  foreach net [$block getNets] {
    if {[regexp {__(scan|enable)_d$} [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend mux_nets $net
    }
  }

  global_placement -timing_driven -force_center_initial_place -density $place_density \
    -pad_left 1 -pad_right 1
  foreach register $read_registers {
    $register setPlacementStatus PLACED
  }
  foreach net $mux_nets {
    $net setDoNotTouch 0
  }

  # The channel density limits serve global placement only.
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
      odb::dbBlockage_destroy $blockage
    }
  }

  write_db $pnr_dir/3_1_global_place.odb
  exit
}

if {[llength [unconstrained_endpoints]]} {
  error "unconstrained endpoints: [lrange [unconstrained_endpoints] 0 9]"
}

# PORT BUFFERS
# Every switching port gets its own buffer. buffer_ports skips some inputs
# (scan_en, test_mode), so those get one here.
if {$step eq "repair"} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $core_clock $register_clock]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match *buf_* [$first getName]]} {
      continue
    }
    puts "port buffer added on [$bterm getName]"
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name "[$bterm getName]_input_buffer"
  }

  # DESIGN REPAIR
  estimate_parasitics -placement
  repair_design
  repair_tie_fanout -separation 5 $tie_cell/LO
  repair_tie_fanout -separation 5 $tie_cell/HI
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  write_db $pnr_dir/3_3_repair_design.odb
  exit
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement
write_db $pnr_dir/3_3_place.odb

# REPORTS
# func at the slow corner, with the SDC's uncertainty and derates. The
# register-to-register paths are listed apart from the port paths.
estimate_parasitics -placement
set report $pnr_dir/reports/3_3_place.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -format end -digits 3 \
  > $pnr_dir/reports/3_3_place_endpoints.rpt
set channel [open $pnr_dir/reports/3_3_place_classes.rpt w]
puts $channel [report_path_classes]
close $channel

set registers_report $pnr_dir/reports/3_3_place_registers.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_group clk -group_path_count 5 -fields {slew cap fanout} -digits 3 > $registers_report
set channel [open $registers_report r]
regexp {(-?[0-9.]+)\s+slack} [read $channel] -> register_slack
close $channel
puts [format "func at ss: WNS %.3f ns, TNS %.3f ns, clk register to register WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] $register_slack]

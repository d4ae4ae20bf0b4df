source [file dirname [info script]]/../settings.tcl

read_libraries
set step $::env(SCAN_STEP)
if {$step eq "swap"} {
  read_db $pnr_dir/2_1_floorplan.odb
} else {
  read_db $pnr_dir/3_1_global_place.odb
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN CELLS
# A flop becomes its scan twin (s in front) where the approved list has it,
# which holds for dfxtp and dfxbp only. The scan flops with a reset, a set or
# an enable have five inputs and are not approved. A flop with a reset or set
# keeps its cell and takes a mux2 in front of D (scan mux, S on the scan
# enable, A1 the scan data). An enable flop (edfxtp) becomes sdfxtp behind a
# mux2 that holds Q while DE is low (enable mux).
proc scan_twin_name {name} {
  if {[regexp {^sky130_fd_sc_hd__(df\w+)$} $name -> family]} {
    return sky130_fd_sc_hd__s$family
  }
  if {[regexp {^sky130_fd_sc_hd__e(df\w+)$} $name -> family]} {
    return sky130_fd_sc_hd__s$family
  }
  return ""
}

proc check_approved {name} {
  if {[lsearch -exact $::approved $name] < 0} {
    error "$name is not an approved cell"
  }
}

# SCAN SWAP
if {$step eq "swap"} {
  set approved [read_approved_cells]
  set mux_name sky130_fd_sc_hd__mux2_1
  check_approved $mux_name
  set mux_master [$db findMaster $mux_name]
  set swapped 0
  set muxed 0
  set enables 0
  set first_stages 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set twin [scan_twin_name $master_name]
    set enable_flop [string match sky130_fd_sc_hd__edf* $master_name]

    if {!$enable_flop && [lsearch -exact $approved $twin] < 0} {
      # Scan mux in front of a flop with a reset or set
      set d_pin [$inst findITerm D]
      set d_net [$d_pin getNet]
      set mux [odb::dbInst_create $block $mux_master "${name}__scan_mux"]
      set mux_out [odb::dbNet_create $block "${name}__scan_d"]
      $d_pin disconnect
      if {$d_net ne "NULL"} {
        [$mux findITerm A0] connect $d_net
      }
      [$mux findITerm S] connect $scan_enable
      [$mux findITerm X] connect $mux_out
      $d_pin connect $mux_out
      set scan_inst $inst
      incr muxed
    } else {
      check_approved $twin
      set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
      set enable_net ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$enable_flop && $pin eq "DE"} {
          set enable_net $net
        } elseif {$enable_flop && $pin eq "D"} {
          set data_net $net
        } else {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SCE] connect $scan_enable
      odb::dbInst_destroy $inst
      $scan_inst rename $name

      # Enable mux: A0 holds Q, A1 loads D while DE is high
      if {$enable_flop} {
        set q [$scan_inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "${name}__q"]
        }
        set mux [odb::dbInst_create $block $mux_master "${name}__enable_mux"]
        set mux_out [odb::dbNet_create $block "${name}__enable_d"]
        [$mux findITerm A0] connect [$q getNet]
        [$mux findITerm A1] connect $data_net
        [$mux findITerm S] connect $enable_net
        [$mux findITerm X] connect $mux_out
        [$scan_inst findITerm D] connect $mux_out
        incr enables
      }
      incr swapped
    }

    # Synchronizer first stages are known by their register name only until
    # repair renames nets, so they are marked now.
    set q [[$scan_inst findITerm Q] getNet]
    if {$q ne "NULL" && [string match $sync_first_stage_net [$q getName]]} {
      odb::dbBoolProperty_create $scan_inst sync_first_stage 1
      incr first_stages
    }
  }
  puts "scan swap: $swapped flops to scan twins ($enables behind an enable mux), $muxed behind a scan mux, $first_stages synchronizer first stages"

  # The clock gates take the scan enable on SCE in the RTL already.
  foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] &&
        [[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has SCE off $scan_enable_port"
    }
  }

  write_db $pnr_dir/2_2_scan_swap.odb
  exit
}

# SCAN STITCH
# Chains 0-7 take the core clock's flops, chain 8 the register clock's, so
# no chain crosses a domain and none needs a lockup latch. Each domain is cut
# into bands of equal count by x, and each band is walked up its west half
# and down its east half, so a chain starts and ends near the south edge.

# Source port of a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" $inverted]
    }
    set net [$input getNet]
  }
}

# Scan data pin of a flop: SCD, or A1 of its scan mux.
proc scan_data_pin {block inst} {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL"} {
    return $pin
  }
  set mux [$block findInst "[$inst getName]__scan_mux"]
  if {$mux ne "NULL"} {
    return [$mux findITerm A1]
  }
  return NULL
}

set flops(core) {}
set flops(register) {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s?df\w+$} [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_data_pin $block $inst] eq "NULL"} {
    error "[$inst getName] has no scan data pin"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "[$inst getName] is clocked on the falling edge"
  }
  lassign [clock_source $clock_pin] source inverted
  if {$inverted} {
    error "[$inst getName] is clocked on the falling edge"
  }
  if {$source eq $core_clock} {
    lappend flops(core) $inst
  } elseif {$source eq $register_clock} {
    lappend flops(register) $inst
  } else {
    error "[$inst getName] is clocked from '$source'"
  }
}

# MUXES BESIDE THEIR FLOPS
# Global placement pulls a mux toward its data logic while its flop is held
# by a port or an SRAM pin. In the layout of 3186971, 293 muxes lay over
# 50 um from their flops and up to 2.3 mm, and the mux-to-flop net ran the
# whole way, buffered at the mux's end. One such net came out at 0.538 ns at
# ss. Each mux is put beside its flop, as the mux of a scan flop would be,
# so the long wire falls on the data input, which repair buffers.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)__(scan|enable)_mux$} [$inst getName] -> flop_name]} {
    continue
  }
  set flop [$block findInst $flop_name]
  lassign [$flop getLocation] x y
  set x [expr {max([[$block getCoreArea] xMin], $x - [[$inst getMaster] getWidth])}]
  $inst setOrient [$flop getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "muxes beside their flops: $moved"

# A synchronizer's first stage is always followed by its second stage,
# which already samples it, so no chain ends on a first stage and no
# first stage feeds any other flop.
set follower [dict create]
set followers {}
foreach domain {core register} {
  foreach inst $flops($domain) {
    if {[odb::dbBoolProperty_find $inst sync_first_stage] eq "NULL"} {
      continue
    }
    set q [[$inst findITerm Q] getNet]
    foreach iterm [$q getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A0" && [string match *__scan_mux [$load getName]]} {
        set load [$block findInst [regsub {__scan_mux$} [[$iterm getInst] getName] ""]]
        set pin D
      }
      if {$pin eq "D" && $load ne "NULL" && [regexp {^sky130_fd_sc_hd__s?df} [[$load getMaster] getName]]} {
        dict set follower $inst $load
        lappend followers $load
        break
      }
    }
    if {![dict exists $follower $inst]} {
      error "synchronizer first stage [$inst getName] drives no second stage"
    }
  }
}

set chain_sets {}
foreach domain {core register} chains [list $core_chains $register_chains] {
  set members {}
  foreach inst $flops($domain) {
    if {[lsearch -exact $followers $inst] < 0} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $x $y]
    }
  }
  set members [lsort -real -index 1 $members]
  set per_chain [expr {double([llength $members]) / $chains}]
  for {set band 0} {$band < $chains} {incr band} {
    set first [expr {round($band * $per_chain)}]
    set last [expr {round(($band + 1) * $per_chain) - 1}]
    set slice [lrange $members $first $last]
    set middle [expr {[llength $slice] / 2}]
    set up [lsort -real -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $slice $middle end]]
    set chain {}
    foreach member [concat $up $down] {
      set inst [lindex $member 0]
      lappend chain $inst
      if {[dict exists $follower $inst]} {
        lappend chain [dict get $follower $inst]
      }
    }
    lappend chain_sets $chain
  }
}

# A net with no loads is removed with its driver, and so on back while
# the drivers drive nothing else.
proc remove_unloaded {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getBTermCount]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]
set test_mode [[$block findBTerm test_mode] getNet]
set index 0
foreach chain $chain_sets {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }

  # The chain takes scan_in through an AND with test_mode, so functional
  # mode has no path from the pin.
  set previous [odb::dbNet_create $block "scan_in_chain_$index"]
  set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $previous
  lassign [[lindex $chain 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  foreach inst $chain {
    [scan_data_pin $block $inst] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low. The port is moved to a new net, driven from
  # the chain's last flop through an AND with test_mode, which holds it low
  # in functional mode, and the tie logic left without loads is removed.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set out [odb::dbNet_create $block "scan_out_chain_$index"]
  $scan_out connect $out
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  if {[$block findNet "scan_out\[$index\]"] eq "NULL"} {
    $out rename "scan_out\[$index\]"
  }

  puts [format "scan chain %d: %d flops" $index [llength $chain]]
  incr index
}

global_connect
write_db $pnr_dir/3_2_scan_chains.odb

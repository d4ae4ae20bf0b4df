set netlist $::env(NETLIST)
set out_dir [file normalize $::env(CHECK_DIR)]
set fault [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
set chain_count 9
set chain_clocks {clk clk clk clk clk clk clk clk reg_clk}

# NETLIST
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
suppress_message ORD 2011
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_verilog $netlist
link_design apatite_tts
set block [ord::get_db_block]
file mkdir $out_dir

# Buffers and the test_mode gate in front of scan_out carry a chain unchanged.
set through_cell {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|and2)_\d+$}
set scan_cell {^sky130_fd_sc_hd__se?df\w+_\d+$}

proc cell_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Source port of a pin through buffers.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::through_cell [cell_name [$driver getInst]]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# Flop behind a scan mux: a mux2 with S on scan_en whose output drives only
# the D pin of a flop, through buffers.
proc scan_mux_flop {mux} {
  if {![string match *__mux2_* [cell_name $mux]] || [source_port [$mux findITerm S]] ne "scan_en"} {
    return ""
  }
  set net [output_net $mux]
  while {$net ne "NULL" && ![$net getBTermCount] && [llength [$net getITerms]] == 2} {
    set load [lindex [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] 0]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "D" && [regexp {^sky130_fd_sc_hd__df} [cell_name $inst]]} {
      return $inst
    }
    if {$pin ne "A" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [cell_name $inst]]} {
      break
    }
    set net [output_net $inst]
  }
  return ""
}

# Scan mux in front of a flop, through buffers, or NULL.
proc flop_scan_mux {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match *__mux2_* [cell_name $driver]]} {
      return [expr {[scan_mux_flop $driver] eq $flop ? $driver : "NULL"}]
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Scan data pins and scan_out ports that a net reaches through buffers.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {$pin eq "A1" && [scan_mux_flop $inst] ne ""} {
        lappend loads [list flop [scan_mux_flop $inst]]
      } elseif {[regexp $::through_cell [cell_name $inst]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

# Clock port behind a clock pin, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# FAULT
# A bad copy for seeing the check fail: the last flop of chain 3 loses its
# scan data link (cut) or its scan enable (enable).
if {$fault ne ""} {
  set net [[$block findBTerm "scan_out\[3\]"] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {[regexp {^sky130_fd_sc_hd__s?df} [cell_name $inst]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set mux [flop_scan_mux $inst]
  switch $fault {
    cut {
      if {$mux ne "NULL"} {
        [$mux findITerm A1] disconnect
      } else {
        [$inst findITerm SCD] disconnect
      }
    }
    enable {
      if {$mux ne "NULL"} {
        [$mux findITerm S] disconnect
      } else {
        [$inst findITerm SCE] disconnect
      }
    }
    default {
      error "SCAN_FAULT must be cut or enable"
    }
  }
  puts "fault: $fault at [$inst getName]"
  write_verilog $out_dir/fault.v
}

# TRACE
set failures 0
set chained [dict create]
set plusargs {}
set order {}
puts [format "%-6s %-8s %7s  %s" chain domain length result]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts [format "%-6d %-8s %7s  %s" $index - - "no scan_in\[$index\]"]
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set result traced
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set result "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$index\]"} {
        set result "ends at $load"
      }
      break
    }
    if {[dict exists $chained $load]} {
      set result "[$load getName] is on two chains or loops"
      break
    }
    dict set chained $load $index
    incr length
    lappend order "$index $length [$load getName]"
    set clock [clock_port $load]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      set result "[$load getName] has no Q net"
      break
    }
  }
  set domain [join $clocks ,]
  if {$result eq "traced" && $domain ne [lindex $chain_clocks $index]} {
    set result "domain $domain, expected [lindex $chain_clocks $index]"
  }
  if {$result ne "traced"} {
    incr failures
  }
  puts [format "%-6d %-8s %7d  %s" $index $domain $length $result]
  lappend plusargs "+length$index=$length"
}

# FULL SCAN
set loose 0
set plain 0
foreach inst [$block getInsts] {
  set cell [cell_name $inst]
  set scanned [expr {[regexp $scan_cell $cell] ||
    ([regexp {^sky130_fd_sc_hd__df\w+$} $cell] && [flop_scan_mux $inst] ne "NULL")}]
  if {$scanned} {
    if {![dict exists $chained $inst]} {
      incr loose
    }
  } elseif {[regexp {^sky130_fd_sc_hd__e?df\w+$} $cell]} {
    incr plain
  }
}
puts "scan flops on chains: [dict size $chained], off chains: $loose, flops without scan: $plain"
if {$loose || $plain} {
  incr failures
}

set channel [open $out_dir/chains.args w]
puts $channel [join $plusargs " "]
close $channel

# SCAN ORDER
# One line per flop from scan_in to scan_out: chain, position, instance.
set channel [open $out_dir/scan_order.txt w]
puts $channel [join $order \n]
close $channel
if {$failures} {
  puts "SCAN TRACE FAIL"
  exit 1
}
puts "SCAN TRACE PASS"

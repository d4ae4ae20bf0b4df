source [file dirname [info script]]/../backend_settings.tcl

# CLOCK WIRES BY LAYER
# For each clock net of a routed database: its loads, the register clock
# pins among them, whether it drives further clock buffers (a trunk), and
# its wire length on each layer. A trunk with register clock pins is routed
# on the signal layers, since the global router keeps only clock nets
# without them on the clock layers. Written to CLOCK_WIRES_REPORT.
read_corner_libraries [list $slow_corner]
read_db $::env(CLOCK_WIRES_DB)
set block [ord::get_db_block]

proc wire_lengths {wire} {
  set lengths {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      dict incr lengths [[$shape cget -layer] getName] [expr {max([$box getDX], [$box getDY])}]
    }
  }
  return $lengths
}

set dbu [$block getDefUnits]
set channel [open $::env(CLOCK_WIRES_REPORT) w]
puts $channel [format "%-60s %5s %5s %5s %7s %7s %7s %7s" net loads regs trunk met1 met2 met3 met4]
set trunks 0
set low_trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set loads 0
  set registers 0
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || ($pin ne "" && [get_property $pin is_register_clock])} {
      incr registers
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set trunk 1
      }
    }
  }
  set lengths [wire_lengths [$net getWire]]
  set row [format "%-60s %5d %5d %5d" [$net getName] $loads $registers $trunk]
  foreach layer {met1 met2 met3 met4} {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
    append row [format " %7.0f" $length]
  }
  puts $channel $row
  if {$trunk} {
    incr trunks
    if {$registers > 0} {
      incr low_trunks
    }
  }
}
puts $channel "trunk nets: $trunks, with register clock pins (routed on the signal layers): $low_trunks"
close $channel
puts "trunk nets: $trunks, with register clock pins (routed on the signal layers): $low_trunks"

source [file dirname [info script]]/../backend_settings.tcl

# One corner per session, so each latency is that corner's alone.
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set stage [file rootname [file tail $database]]
read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc

# PARASITICS
set block [ord::get_db_block]
if {[[$block findNet $core_clock] getWire] ne "NULL"} {
  extract_corners [list $corner] ${stage}_clock
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Insertion delay of a clock pin, midway between early and late arrival.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  expr {($late + $early) / 2.0}
}

# CLOCK PINS BY GROUP
# Every register but the clock gates and the SRAMs, the port registers, and
# the SRAM clock pins. all_registers also returns the SRAMs' clk0 and clk1,
# which had put 18 pins more into "all registers" of clk than sign-off's
# count of registers (5,601 against 5,583 in run S).
foreach clock [list $core_clock $register_clock] {
  set pins($clock,registers) {}
  set pins($clock,inputs) {}
  set pins($clock,outputs) {}
  set pins($clock,srams) {}
}

foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *dlclkp* [get_property $cell ref_name]]
      || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    lappend pins([get_name $clock],registers) $pin
  }
}

foreach entry [port_register_clock_pins] {
  lassign $entry side clock pin
  lappend pins($clock,$side) $pin
}

foreach pin [get_pins -hierarchical */clk0] {
  lappend pins($core_clock,srams) $pin
}
foreach pin [get_pins -hierarchical */clk1] {
  lappend pins($core_clock,srams) $pin
}

# REPORT
set report $backend_dir/reports/${stage}_clock_$corner.rpt
set channel [open $report w]
puts $channel "$stage, $corner, parasitics $parasitics, times in ns"
foreach clock [list $core_clock $register_clock] {
  set register_latencies {}
  foreach pin $pins($clock,registers) {
    lappend register_latencies [latency $pin]
  }
  if {![llength $register_latencies]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]

  puts $channel ""
  puts $channel [format "%-24s %6s %8s %8s %8s %12s" $clock count min mean max "off mean"]
  foreach {group label} {registers "all registers" inputs "input registers" outputs "output registers" srams "sram clock pins"} {
    set values {}
    foreach pin [lsort -unique $pins($clock,$group)] {
      lappend values [latency $pin]
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts $channel [format "%-24s %6d %8.3f %8.3f %8.3f %12.3f" $label [llength $values] $low $average $high $off]
  }
}
close $channel
puts [exec cat $report]

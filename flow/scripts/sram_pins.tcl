source [file dirname [info script]]/../backend_settings.tcl

# SRAM PIN SLACK
# Worst func setup slack at ss on each pin group of each SRAM, with the
# pin's place, for a back-end stage's database (SRAM_PINS_STAGE). The
# global-route stage is read on its routes' estimates, a routed stage on
# parasitics extracted as in its stage report. Write pins (port 0) sit at
# the west end of each macro and the read address (port 1) at its east end,
# so the report shows what a change of macro orientation would trade.
set stage $::env(SRAM_PINS_STAGE)
read_corner_libraries [list $slow_corner]
read_db $backend_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
if {$stage eq "5_1_global_route"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
} else {
  extract_corners [list $slow_corner] ${stage}_sram_pins
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $backend_dir/reports/${stage}_sram_pins.rpt
set channel [open $report w]
puts $channel [format "%-58s %-7s %6s %10s %10s  %s" sram group pins "slack(ns)" "x,y(um)" "worst pin"]
set groups {addr0 csb0 web0 wmask0 din0 addr1 csb1}
set rows 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [string map {\\ ""} [$inst getName]]
  foreach group $groups {
    set worst ""
    set worst_pin ""
    set count 0
    foreach pin [get_pins -quiet "[$inst getName]/${group}*"] {
      set name [get_property $pin lib_pin_name]
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" || ![regexp "^${group}(\\\[\\d+\\\])?$" $name]} {
        continue
      }
      incr count
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $iterm
      }
    }
    if {$count == 0} {
      continue
    }
    if {$worst eq ""} {
      puts $channel [format "%-58s %-7s %6d %10s %10s  %s" $sram $group $count untimed - -]
    } else {
      set box [$worst_pin getBBox]
      puts $channel [format "%-58s %-7s %6d %10.3f %10s  %s" $sram $group $count $worst \
        [format "%.0f,%.0f" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        [[$worst_pin getMTerm] getName]]
    }
    incr rows
  }
}
close $channel
if {$rows == 0} {
  error "no SRAM pin found in $stage"
}
puts [exec cat $report]

# WIRE SHAPES
# Sourced by eco.tcl and eco_held_route.tcl. Nets are compared by the shapes of their wire.
proc net_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set via ""
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getVia] getName]}]
      }
      lappend shapes [list [[$shape cget -layer] getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $shapes]
}

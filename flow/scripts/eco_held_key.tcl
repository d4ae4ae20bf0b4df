# KEY OF A HELD ROUTE
# Sourced by eco_keep.tcl and eco_held_route.tcl. The route session's result
# starts with this key: the md5 of its DEF, its list of nets, its list of
# held nets to release, its scripts and settings, and its thread count. The round reuses a result whose key
# matches the inputs it has just written, so that a rerun of the round on
# the same database does not route again, and routes again on any change.
set ::eco_held_key_dir [file dirname [file normalize [info script]]]
proc eco_held_key {def nets release} {
  set dir $::eco_held_key_dir
  set files [list $def $nets $release $dir/eco_held_route.tcl $dir/eco_held_key.tcl $dir/eco_wires.tcl \
    $dir/../backend_settings.tcl $dir/../settings.tcl]
  set key {}
  foreach file $files {
    lappend key [lindex [exec md5sum $file] 0]
  }
  lappend key [expr {[info exists ::env(DETAILED_ROUTE_THREADS)] ? $::env(DETAILED_ROUTE_THREADS) : [thread_count]}]
  return [join $key -]
}

# PARASITICS
# The kit gives one OpenRCX rules file for each corner, and each run of
# extract_parasitics reads one file, so each corner is extracted on its own,
# written as SPEF under spef/NAME and read back for its own scene. The
# procedure of the same name in backend_settings.tcl gave no rules file to
# extract_parasitics (RCX-0468) and is replaced by this one.
proc extract_corners {corners {name extraction}} {
  global rcx_rules backend_dir
  set spef_dir $backend_dir/spef/$name
  file mkdir $spef_dir
  foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $spef_dir/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

source [file dirname [info script]]/../backend_settings.tcl

# REPORT OF A ROUTED STAGE
# Func constraints on parasitics extracted at the slow and the fast corner.
set stage $::env(REPORT_STAGE)
read_corner_libraries [list $slow_corner $fast_corner]
read_db $backend_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
extract_corners [list $slow_corner $fast_corner] $stage
report_stage $stage

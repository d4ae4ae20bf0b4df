set design apatite_tts
set_thread_count 4

# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

if {[info exists ::env(PNR_DIR)]} {
  set pnr_dir [file normalize $::env(PNR_DIR)]
} else {
  set pnr_dir $project_dir/build/pnr
}
file mkdir $pnr_dir/reports

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set buffer_macro sky130_sram_2kbyte_1rw1r_32x512_8
set schedule_macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $sram_dir/lef/$buffer_macro.lef $sram_dir/lef/$schedule_macro.lef]

# The SRAM views are typical only, and pnr.mk strips their 0.04 ns input
# slew limit from a run-time copy, because no cell meets it and repair_design
# stops on it at the slow corner.
set slow_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_liberty [list $pnr_dir/lib/$buffer_macro.lib $pnr_dir/lib/$schedule_macro.lib]

# Design repair reads flow.sdc, where test_mode and scan_en are free.
# Placement, timing repair and the reports use func.
set flow_sdc $project_dir/constraints/flow.sdc
set func_sdc $project_dir/constraints/func.sdc
if {[info exists ::env(APPROVED_CELLS)]} {
  set approved_list $::env(APPROVED_CELLS)
} else {
  set approved_list $flow_dir/approved_cells.txt
}

# NAMES
set power_net VPWR
set ground_net VGND
set core_clock clk
set register_clock reg_clk
set scan_enable_port scan_en
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
set buffer_port_pattern {\[(\d+)\\?\][^\[]*buffer_manager}  ;# port index of a buffer SRAM
set west_sram_pattern *sram_low*                        ;# lower VCs, the west column

# FLOORPLAN
set cell_area 491175.0          ;# placed cells with taps and scan, um2, measured at RTL freeze
set utilization 0.46
set utilization_tolerance 0.01
set aspect_ratio 1.5            ;# width over height
set core_margin 10.0            ;# die beyond the core, for pins
set west_region 350.0           ;# core edge to the macro field
set channel 70.0
set outer_strip 40.0
set macro_keepout 5.0
set channel_mouth 70.0          ;# depth of the soft blockage at each channel end
set row_channel_density {100.0 20.0 30.0} ;# channels above rows 0, 1, 2, % in global placement, 100 for none
set column_channel_density 20.0
set read_register_reach 60.0    ;# dout pin to its register
set schedule_east_gap 200.0     ;# schedule SRAM to the core's east edge, for the port 3 outputs

# Top edges of the SRAMs sit 0.8 um above a multiple of 6.9 um. At other
# offsets their top-edge pins overflow in global routing on sky130hd.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# PINS
set horizontal_pin_layer met3
set vertical_pin_layer met2
set south_pin_pitch 10.0
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# SCAN
set core_chains 8
set register_chains 1
set sync_first_stage_net "*first_stage*"   ;# Q net of a synchronizer's first flop

# PLACEMENT
set place_density 0.55
set high_fanout 1000            ;# loads above which a net is split by tile
set fanout_tile 150.0
set fanout_buffer sky130_fd_sc_hd__buf_8
set tap_distance 14
set setup_margin 0.0

# READ DESIGN
proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_liberty macro_liberty
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $slow_liberty
  foreach lib $macro_liberty {
    read_liberty $lib
  }
}

proc read_approved_cells {} {
  global approved_list
  if {![file exists $approved_list]} {
    error "approved cell list $approved_list not found"
  }
  set names {}
  set channel [open $approved_list r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# Repair and the tree may only use the approved list. The probe cells are
# on it but carry metal up to met5, where signals must not go.
proc restrict_to_approved_cells {} {
  set approved [read_approved_cells]
  set count 0
  foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if {[lsearch -exact $approved $name] < 0 || [string match *probe* $name]} {
      set_dont_use $cell
      incr count
    }
  }
  puts "dont_use: $count cells"
}

# PATH CLASSES
# Worst setup slack of each class of path, for the stage reports.
set path_classes {
  "ingress lookup"         {-to {*u_route_lookup.route_*/D}}
  "sram write"             {-to {*u_buffer_sram_*/addr0* *u_buffer_sram_*/din0* *u_buffer_sram_*/wmask0* *u_buffer_sram_*/csb0 *u_buffer_sram_*/web0}}
  "sram read"              {-to {*u_buffer_manager.read_data_*/D}}
  "read register to east"  {-to {tx*}}
  "credit outputs"         {-to {rx*_credit*}}
  "frame lists"            {-to {*u_frame_list.*/D}}
  "grant"                  {-to {*u_egress_scheduler.*/D}}
  "crossbar"               {-to {u_crossbar.*/D}}
  "slot unit"              {-to {u_slot_unit.*/D *u_schedule_sram*/addr1* *u_schedule_sram*/csb1}}
  "register file"          {-to {u_register_file.*/D}}
}

proc report_path_classes {args} {
  global path_classes
  set lines {}
  foreach {name selection} $path_classes {
    lassign $selection option patterns
    set pins {}
    foreach pattern $patterns {
      if {[string match */* $pattern]} {
        set pins [concat $pins [get_pins -quiet $pattern]]
      } else {
        set pins [concat $pins [get_ports -quiet $pattern]]
      }
    }
    if {[llength $pins] == 0} {
      error "path class $name matches no pin"
    }
    set paths [find_timing_paths $option $pins -path_delay max -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
      lappend lines [format "%-24s %6d pins  unconstrained" $name [llength $pins]]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "%-24s %6d pins  %8.3f ns  %s" $name [llength $pins] $slack \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
  join $lines \n
}

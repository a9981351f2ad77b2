# DESIGN
set design_top edc_lane
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set func_sdc $project_dir/constraints/edc_lane.func.sdc
set threads $::env(THREADS)

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set table_macro fakeram7_64x21
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# VT FLAVOURS AND LIBRARIES
# RVT is named first so that it sets the defaults (flops, ties, taps).
# SLVT is allowed but held to at most 35% of cells by the specification.
# The flow works at SS, and TT and FF serve the lane's timing views.
set vt_flavours {RVT LVT SLVT}
set corners {SS TT FF}
set cell_lefs {}
foreach corner $corners {
  set lib_files($corner) {}
}
foreach vt $vt_flavours {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach corner $corners {
    lappend lib_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# The table macro has a typical view only, used at every corner with a 10% derate.
set macro_lefs [list $platform_dir/lef/$table_macro.lef]
set macro_lib_files [list $lib_dir/$table_macro.lib]

# SYNTHESIS
# Synthesis times late paths 5% slower than the layout does, to leave room
# for the clock tree and routed wires, which it does not see.
set synth_late_derate 1.10

# DFFHQx4 has Q but no scan twin, and the negative-edge, set-reset and latch
# cells have no place in the lane. The xp and x1p sizes are kept out because
# their pins crowd the M1 and M2 tracks.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# FLOORPLAN
# Standard cells after the scan swap, taps and tables fill 54% of the core,
# in the shape of the first estimate (126 x 66 um). The outline was computed
# from the netlist until the RTL freeze, and is now frozen in die_size as
# {width height}. With the FIFO's four-phase restart the netlist came out
# 368 cells larger, which the computed outline would have taken as 0.864 um
# more width, past the frozen die area.
set utilization_target 0.54
set utilization_tolerance 0.02
set aspect_ratio [expr {66.0 / 126.0}]
set die_size {139.104 73.440}
set core_margin 1.08
set tap_distance 25
set table_halo 1.0
set table_grid 2.16

# PINS
# North and south pins sit on M5 tracks, one pin every 18 tracks.
set pin_layer M5
set pin_pitch 0.864
set north_west_pins {wr_rst_n wr_valid wr_symbols* wr_cfg_valid wr_cfg_addr*}
set north_east_pins {wr_cfg_data* wr_ready stat_overflow stat_underflow stat_table_drop}
set north_scan_pins {scan_clk scan_mode scan_en scan_in* scan_out*}

# POWER
set power_net VDD
set ground_net VSS
set supply_pin_layer M6

# PLACEMENT
set min_layer M2
set max_layer M6
set clock_min_layer M4
set place_density 0.62
set pnr_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

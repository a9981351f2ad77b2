# DESIGN
set design_top lowari_edc
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set func_sdc $project_dir/constraints/lowari_edc.func.sdc
set threads $::env(THREADS)
set build_dir [file normalize $::env(TOP_BUILD)]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# VT FLAVOURS AND LIBRARIES
# The same flavours as the lane, RVT first so that it sets the defaults.
set vt_flavours {RVT LVT SLVT}
set corners {SS FF}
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

# MACROS
# The pattern banks have a typical view only, used at every corner with a
# 10% derate. The lanes come as the placed lane's abstract and its own
# Liberty view for each corner.
set bank_macro fakeram_256x64
set lane_macro edc_lane
set lane_lef $::env(LANE_LEF)
set lane_lib(SS) $::env(LANE_LIB_SS)
set lane_lib(FF) $::env(LANE_LIB_FF)
set macro_lefs [list $platform_dir/lef/$bank_macro.lef $lane_lef]
set macro_lib_files [list $lib_dir/$bank_macro.lib $lane_lib(SS)]

# SYNTHESIS
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# FLOORPLAN
# The west leg is sized so that standard cells, taps and banks fill 50% of
# its core. The channel above the lanes, the lane gaps and the edge strip
# are routing regions and stay out of that figure. The edge strip holds four
# rows for the buffers of the ports under the lanes.
set leg_utilization 0.50
set die_height 255.0
set edge_gap 2.16
set strip_margin 0.54
set lane_gap 4.0
set channel_height 8.1
set bank_gap 1.2
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25
set min_row_width 14.0
set leg_pin_layer M4
set south_pin_layer M5

# POWER
# The M5 straps are also kept clear of the ports under the lanes.
set power_net VDD
set ground_net VSS
set lane_supply_layer M6
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.5
set bump_pitch 50.0
set bump_size 16.0

# PLACEMENT
set min_layer M2
set max_layer M7
set clock_min_layer M4
set place_density 0.60
# The top's share of the core_clk interface, from a lane feed register to
# the lane pins. The feed registers of each lane stand in a box of the
# channel, x from and to in um by lane. Lane 0's box lies over its wr_ pins.
# The others lie 165 to 345 um east of the corner register, so that both
# the way in from the PRBS generators (about 17 gates, 1.03 ps/um of
# repeated wire) and the way out to the farthest wr_ pin of lane 3 keep
# about 100 ps in hand.
set lane_feed_budget 478
set feed_height 4.05
set feed_boxes {
  0 {103.1 163.1}
  1 {220.0 280.0}
  2 {280.0 340.0}
  3 {340.0 400.0}
}
set pnr_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# VIEWS
# Every stage reads the same cells, macros and corners.
proc read_views {} {
  global tech_lef cell_lefs macro_lefs corners lib_files lib_dir bank_macro lane_lib
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib $lib_files($corner) {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name $lib_dir/$bank_macro.lib
    read_liberty -corner $name $lane_lib($corner)
  }
}

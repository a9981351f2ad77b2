source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir $build_dir/route
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES, MODES AND CORNERS
# Both sign-off modes are timed in every scene from here on. In shift mode
# scan_clk runs the top's tree and the lanes' scan trunk, so the chains get
# hold repair of their own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners {
  set scene_libs($corner) [concat $lib_files($corner) $lib_dir/$bank_macro.lib $lane_lib($corner)]
  foreach lib $scene_libs($corner) {
    read_liberty $lib
  }
}
read_db $build_dir/cts/$design_top.odb
set ::clock_tree_built 1
set shift_sdc $project_dir/constraints/lowari_edc.shift.sdc
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach corner $corners {
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $scene_libs($corner)
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $pnr_dont_use

# CLOCK PIN ACCESS
# The chip's clock wire reaches core_clk through an opening in the
# abstract's M5 obstruction, from the notch edge to the pin. Other nets'
# M5 wires are kept 1 um clear of the pin on both sides up to the edge, so
# that the abstract finds the opening free. The finish stage takes the
# obstructions away again.
source $build_dir/floorplan/geometry.tcl
set block [ord::get_db_block]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clearance [ord::microns_to_dbu 1.0]
set gap [ord::microns_to_dbu 0.1]
set m5 [[ord::get_db_tech] findLayer M5]
set notch_y [ord::microns_to_dbu $south_height]
foreach {x1 x2} [list [expr {[$clock_pin xMin] - $clearance}] [expr {[$clock_pin xMin] - $gap}] \
    [expr {[$clock_pin xMax] + $gap}] [expr {[$clock_pin xMax] + $clearance}]] {
  odb::dbObstruction_create $block $m5 $x1 [expr {[$clock_pin yMin] - $clearance}] $x2 $notch_y
}

# GLOBAL ROUTE
# The route must end without overflow, so any overflow stops the run.
# The spine between the bank columns carries every bank's address, write
# and read data upright on M3, and after repair one of its gcell edges there
# asked for 27 tracks against 26 left by the general reserve. M3 keeps a
# smaller reserve, which the detailed router fills cleanly.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_global_routing_layer_adjustment M3 0.15
# The channel above the lanes carries the feed and chain wires along the
# lanes' north-edge pins on M4 and M6, and the hold buffers of those pins
# stand in it as well. After repair one M6 edge there asked for 22 tracks
# against 21 (and one M4 edge at a reserve of 0.20). With the spare cells
# an M6 edge at lane 0's north-west corner asked for 27 tracks against 26.
# M6 is 14% used over the die, so it keeps a reserve of 0.10.
set_global_routing_layer_adjustment M6 0.10
# With the lanes' finer M7 grid the placement shifted, and one M2 edge in
# the same channel, at lane 0's north-west corner, asked for 25 tracks
# against 24. M2 is 13% used over the die.
set_global_routing_layer_adjustment M2 0.20
# With the lane's four-phase FIFO restart the repairs moved again, and an
# edge at lane 0's corners asked for one track more. M4 carries the feed
# wires along the channel and is 21% used over the die, so it keeps a
# reserve of 0.20 as well.
set_global_routing_layer_adjustment M4 0.20
set overflow [route_globally $out_dir/congestion.rpt -verbose]
if {$overflow > 0} {
  error "route: the global route leaves $overflow tracks of overflow, listed in $out_dir/congestion.rpt"
}
check_antennas -report_file $out_dir/antenna_global.txt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
# The hold repair here pads mostly the scan inputs of the west leg, about
# 350 buffers for margins of 3, 5 and 8 ps alike. With 8 ps one gcell edge
# at the leg's corner ended a track over; 5 ps is the margin that the repair
# on extracted wires keeps as well.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
set overflow [route_globally $out_dir/congestion_repaired.rpt -verbose]
if {$overflow > 0} {
  error "route: after repair the global route leaves $overflow tracks of overflow, listed in $out_dir/congestion_repaired.rpt"
}
write_db $out_dir/${design_top}_global.odb

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc_first.rpt -verbose 1

# LANE BALANCE ON EXTRACTED WIRES
# The chain in front of the root clock mux gains or loses one buffer at a
# time, each with an incremental route, until the lanes' registers meet
# the top's within half a buffer. Every arrival here is read on the
# sign-off's extraction.
source [file join [file dirname [info script]] clock_balance.tcl]
source $project_dir/flow/openrcx.tcl
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_macro} {
    lappend lanes $inst
  }
}
set_mode func
set top_pins [top_core_pins $project_dir/flow/top/skew_schedule.csv]
openrcx_read $out_dir/rcx $design_top
set gap [lane_gap func_SS $top_pins $lanes]
puts [format "route: the lanes' registers come %.1f ps after the top's, with %d buffers ahead of the root clock mux" $gap [delay_buffers]]
set changes 0
while {true} {
  set step [delay_step func_SS]
  if {($step ne "" && abs($gap) <= $step / 2) || ($step eq "" && $gap <= 0)} {
    break
  }
  if {[incr changes] > 8} {
    error "route: the lane balance did not settle after 8 changes, gap [format %.1f $gap] ps"
  }
  global_route -start_incremental
  if {$gap > 0} {
    add_delay_buffer [delay_buffers]
    detailed_placement
  } else {
    remove_delay_buffer
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_balance.rpt -verbose 0
  openrcx_read $out_dir/rcx $design_top
  set gap [lane_gap func_SS $top_pins $lanes]
  puts [format "route: %d buffers ahead of the root clock mux, gap %.1f ps" [delay_buffers] $gap]
}

# BANK OFFSETS ON EXTRACTED WIRES
# Feeding each bank's buffer from one tree level higher lands the banks
# wherever that level's net happens to arrive: -54.8 to -62.8 ps in the
# release top, and -58.3 to -68.8 ps once the lane's tree changed, against
# -50 scheduled with a 15 ps tolerance. Each bank buffer is therefore tried
# at every clock buffer size on the extracted wires, which a size change
# leaves alone, and keeps the size whose SS offset comes closest to the
# schedule. The chosen sizes then go in with one incremental route.
set clock_buffers {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set bank_schedule {}
set source [open $project_dir/flow/top/skew_schedule.csv]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] sink offset
  set pin [get_pins -quiet $sink]
  if {[llength $pin] == 1 && [get_property [get_cells -of_objects $pin] ref_name] eq $bank_macro} {
    lappend bank_schedule $pin $offset
  }
}
close $source
set bank_sizes {}
set trim_report [open $out_dir/bank_trim.txt w]
puts $trim_report "bank scheduled_ps buffer before before_ps chosen predicted_ps"
foreach {pin offset} $bank_schedule {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set before_cell [get_property $buffer ref_name]
  unset_dont_touch $buffer
  set before [expr {[mean_arrival $pin func_SS] - [core_reference func_SS $top_pins $lanes]}]
  set best_cell $before_cell
  set best $before
  foreach cell $clock_buffers {
    replace_cell $buffer $cell
    set measured [expr {[mean_arrival $pin func_SS] - [core_reference func_SS $top_pins $lanes]}]
    if {abs($measured - $offset) < abs($best - $offset) - 0.5} {
      set best_cell $cell
      set best $measured
    }
  }
  replace_cell $buffer $before_cell
  set_dont_touch $buffer
  lappend bank_sizes $buffer $best_cell
  puts $trim_report [format "%s %s %s %s %.1f %s %.1f" [get_full_name $pin] $offset [get_full_name $buffer] \
    $before_cell $before $best_cell $best]
}
global_route -start_incremental
foreach {buffer cell} $bank_sizes {
  unset_dont_touch $buffer
  replace_cell $buffer $cell
  set_dont_touch $buffer
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_banks.rpt -verbose 0
openrcx_read $out_dir/rcx $design_top
set reference [core_reference func_SS $top_pins $lanes]
foreach {pin offset} $bank_schedule {
  puts $trim_report [format "routed %s %.1f" [get_full_name $pin] [expr {[mean_arrival $pin func_SS] - $reference}]]
}
close $trim_report

write_db $out_dir/$design_top.odb

# SLACK BEFORE THE ECO STAGE
# On the parasitics of the routed bank trim.
set summary [open $out_dir/summary.txt w]
foreach mode {func shift} {
  puts $summary [format "${mode}_setup_wns_ps %.1f" [worst_slack -max -scene ${mode}_SS]]
  foreach corner $corners {
    puts $summary [format "${mode}_hold_wns_[string tolower $corner]_ps %.1f" [worst_slack -min -scene ${mode}_$corner]]
  }
}
close $summary

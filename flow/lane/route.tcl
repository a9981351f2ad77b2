source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set build_dir [file normalize $::env(LANE_BUILD)]
set out_dir $build_dir/route
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES, MODES AND CORNERS
# Both sign-off modes are timed in every scene from here on. Shift mode
# runs the two trees from scan_clk, so the FIFO crossings become paths
# inside one clock there and need hold repair of their own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [concat $lib_files($corner) $macro_lib_files] {
    read_liberty $lib
  }
}
read_db $build_dir/cts/$design_top.odb
set ::clock_tree_built 1
set shift_sdc $project_dir/constraints/edc_lane.shift.sdc
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach corner {SS FF} {
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $lib_files($corner) $macro_lib_files]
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

# GLOBAL ROUTE
# The route must end without overflow, so congestion stops the run here.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
check_antennas -report_file $out_dir/antenna_global.txt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -verbose
write_db $out_dir/${design_top}_global.odb

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc_first.rpt -verbose 1

write_db $out_dir/$design_top.odb

# SLACK BEFORE THE ECO STAGE
# On the sign-off's extraction.
source $project_dir/flow/openrcx.tcl
openrcx_read $out_dir/rcx $design_top
set summary [open $out_dir/summary.txt w]
foreach mode {func shift} {
  puts $summary [format "${mode}_setup_wns_ps %.1f" [worst_slack -max -scene ${mode}_SS]]
  foreach corner {SS FF} {
    puts $summary [format "${mode}_hold_wns_[string tolower $corner]_ps %.1f" [worst_slack -min -scene ${mode}_$corner]]
  }
}
close $summary

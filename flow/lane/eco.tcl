source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set build_dir [file normalize $::env(LANE_BUILD)]
set out_dir $build_dir/eco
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
read_db $build_dir/route/$design_top.odb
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

# REPAIR ON EXTRACTED WIRES
# The last fixes of hold, setup, slew and load on the routed database, with
# an incremental route of the nets that they touch.
set rules_file $platform_dir/rcx_patterns.rules
# The margins ask for release 1.2's figures, which the layout of the same
# RTL and schedule reached: 48 ps of setup, where the stage aimed at none
# and release 2.0's first build kept 31 ps on the tail-to-sum paths, and
# 7 ps of hold at FF, 5 ps for fill and the rest to keep above release
# 1.2's 6 ps. Both are judged on the sign-off's extraction.
source $project_dir/flow/openrcx.tcl
repair_judged $out_dir $design_top $rules_file 7 48 {func_SS shift_SS} {func_SS func_FF shift_SS shift_FF}
write_db $out_dir/$design_top.odb

# ROUTER CHECK
set violations [router_violations $out_dir/drc.rpt]
if {$violations > 0} {
  error "eco: $violations router violations remain, listed in $out_dir/drc.rpt"
}
check_antennas -report_file $out_dir/antenna.txt

# REPORTS
# On the sign-off's extraction.
openrcx_read $out_dir/rcx $design_top
foreach mode {func shift} {
  report_checks -path_delay max -scene ${mode}_SS -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths_$mode.txt
  foreach corner {SS FF} {
    report_checks -path_delay min -scene ${mode}_$corner -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_${mode}_[string tolower $corner].txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set summary [open $out_dir/summary.txt w]
foreach mode {func shift} {
  puts $summary [format "${mode}_setup_wns_ps %.1f" [worst_slack -max -scene ${mode}_SS]]
  puts $summary [format "${mode}_setup_tns_ps %.1f" [total_negative_slack -max -scene ${mode}_SS]]
  foreach corner {SS FF} {
    puts $summary [format "${mode}_hold_wns_[string tolower $corner]_ps %.1f" [worst_slack -min -scene ${mode}_$corner]]
  }
}
puts $summary "router_violations $violations"
close $summary

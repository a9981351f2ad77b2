source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir $build_dir/eco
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
read_db $build_dir/route/$design_top.odb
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

# REPAIR ON EXTRACTED WIRES
# The last fixes of hold, setup, slew and load on the routed database, with
# an incremental route of the nets that they touch.
set rules_file $platform_dir/rcx_patterns.rules
# Hold asks for 11 ps at FF, above release 1.2's 10.4 ps: with 5 ps the
# configuration inputs into the decoder kept only that much. Both margins
# are judged on the sign-off's extraction. Setup keeps 20 ps: the slew and wire-length repairs here cut
# the long feed wires to lanes 2 and 3 with small buffers, which took 46 ps
# from them and left -4 ps after fill with no margin, and sign-off read
# the worst path of top-route-9 18.6 ps below the flow's own figure.
source $project_dir/flow/openrcx.tcl
set hold_scenes {}
foreach corner $corners {
  lappend hold_scenes func_$corner shift_$corner
}
repair_judged $out_dir $design_top $rules_file 11 20 {func_SS shift_SS} $hold_scenes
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
  foreach corner $corners {
    report_checks -path_delay min -scene ${mode}_$corner -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_${mode}_[string tolower $corner].txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set summary [open $out_dir/summary.txt w]
foreach mode {func shift} {
  puts $summary [format "${mode}_setup_wns_ps %.1f" [worst_slack -max -scene ${mode}_SS]]
  puts $summary [format "${mode}_setup_tns_ps %.1f" [total_negative_slack -max -scene ${mode}_SS]]
  foreach corner $corners {
    puts $summary [format "${mode}_hold_wns_[string tolower $corner]_ps %.1f" [worst_slack -min -scene ${mode}_$corner]]
  }
}
puts $summary "router_violations $violations"
close $summary

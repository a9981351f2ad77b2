source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set build_dir [file normalize $::env(LANE_BUILD)]
set out_dir $build_dir/cts
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES AND CORNERS
# Setup is repaired at SS and hold at SS and FF in one session. The table
# has a typical view only, which serves both corners.
define_corners SS FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [concat $lib_files($corner) $macro_lib_files] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/place/$design_top.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $pnr_dont_use

# The platform prices clock wires at 51 ohm/um, while the tree's trunks
# run on M5 at 19.
set_wire_rc -clock -layer M5

# SKEW SCHEDULE
# Each scheduled sink gets its offset as a pin latency, relative to the
# rest of its tree.
set schedule_file $project_dir/flow/lane/skew_schedule.csv
set source [open $schedule_file]
gets $source
set scheduled 0
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] sink offset
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    error "cts: the scheduled sink $sink is not one clock pin of the design"
  }
  set_clock_latency $offset $pin
  incr scheduled
}
close $source
puts "cts: $scheduled sinks on the schedule"

# CLOCK TREES
# SLVT buffers keep both trees short. The root clock muxes are kept whole,
# so each tree starts at its one mux output, as the RTL places it.
# The scheduled latencies are built into the tree as skew.
set clock_buffers {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
build_clock_trees $clock_buffers
report_cts -out_file $out_dir/cts.txt

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCHEDULE TRIM
# The tree builder gives each table its own leaf buffer, but sizes it from
# its own estimate, and the tables it left on BUFx8 came out 10 to 15 ps
# later than their schedule (-44.5 ps for -60 at SS in the routed release
# lane, where the two tables on BUFx12f leaves under the same parent buffer
# measured -54.9 and -57.0). Each scheduled sink that is the only load of
# its leaf buffer gets the clock buffer size whose offset comes closest to
# its schedule. An offset is measured as the clock reports take it, at SS,
# midway between the early and late arrival, against the mean arrival at
# the registers of the same clock that are off the schedule.
proc arrival_ss {pin clock} {
  with_output_to_variable report { report_arrival -scene SS $pin }
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
    error "cts: no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc offset_ss {sink clock scheduled} {
  global table_macro
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $scheduled || [get_property [get_cells -of_objects $pin] ref_name] eq $table_macro} {
      continue
    }
    set total [expr {$total + [arrival_ss $pin $clock]}]
    incr count
  }
  if {$count == 0} {
    error "cts: $clock reaches no register off the schedule"
  }
  expr {[arrival_ss $sink $clock] - $total / $count}
}
set schedule {}
set source [open $schedule_file]
gets $source
while {[gets $source line] >= 0} {
  if {[string trim $line] ne ""} {
    lassign [split $line ,] sink offset
    lappend schedule [get_full_name [get_pins $sink]] $offset
  }
}
close $source
set scheduled_pins [dict keys $schedule]
set trim_report [open $out_dir/schedule_trim.txt w]
puts $trim_report "sink clock scheduled_ps leaf before_ps cell_after after_ps"
set trimmed 0
dict for {sink offset} $schedule {
  set pin [get_pins $sink]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] != 1 || [llength $driver] != 1} {
    continue
  }
  set leaf [get_cells -of_objects $driver]
  if {[get_property $leaf ref_name] ni $clock_buffers} {
    continue
  }
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set before [offset_ss $pin $clock $scheduled_pins]
  set before_cell [get_property $leaf ref_name]
  set best_cell $before_cell
  set best_error [expr {abs($before - $offset)}]
  foreach cell $clock_buffers {
    replace_cell $leaf $cell
    estimate_parasitics -placement
    set measured [offset_ss $pin $clock $scheduled_pins]
    if {abs($measured - $offset) < $best_error - 0.5} {
      set best_cell $cell
      set best_error [expr {abs($measured - $offset)}]
    }
  }
  replace_cell $leaf $best_cell
  estimate_parasitics -placement
  set after [offset_ss $pin $clock $scheduled_pins]
  if {$best_cell ne $before_cell} {
    incr trimmed
  }
  puts $trim_report [format "%s %s %s %s/%s %.1f %s %.1f" $sink $clock $offset \
    [get_full_name $leaf] $before_cell $before $best_cell $after]
}
close $trim_report
puts "cts: $trimmed leaf buffers resized to the schedule"

# TIMING REPAIR
# The setup margin leaves room for routed wires. The hold margin covers
# the gap between placement estimates and extraction.
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $out_dir/latency_[string tolower $corner].txt
}
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_ff.txt
report_checks -path_delay min -corner SS -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set table_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $table_macro} {
    set table_area [expr {$table_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner SS]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner SS]]
puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner SS]]
puts $summary [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner FF]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "hold_buffers %d" $holds]
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $table_area) / $core_area}]]
close $summary

write_db $out_dir/$design_top.odb

source [file join [file dirname [info script]] settings.tcl]
set build_dir [file normalize $::env(LANE_BUILD)]
set out_dir $build_dir/place
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES AND DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_lib_files] {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design_top.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $pnr_dont_use

# scan_en is left free here so that repair gives it a buffer tree, which its
# 8,000 scan flops and clock gates need in shift mode. The sign-off modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_db $out_dir/${design_top}_global.odb

# SCAN CHAINS
# Stitched on the global placement, ahead of the repairs and the
# legalizer, so that both see the scan wires.
set scan_record $out_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]
write_db $out_dir/${design_top}_stitched.odb

# PORT BUFFERS
# Every port that switches gets its own buffer at the pin, which the
# sign-off asks for and which repair then sizes.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_design

# SPARE CELLS
# Inserted after the repairs, which leave them alone from here on.
source $project_dir/flow/spares.tcl
set spare_count [insert_spares $project_dir/flow/lane/spare_plan.txt]

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set table_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $table_macro} {
    set table_area [expr {$table_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]] || [is_spare $inst]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "spare_cells %d" $spare_count]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $table_area) / $core_area}]]
close $summary

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

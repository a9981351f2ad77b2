source [file join [file dirname [info script]] .. top settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir [file normalize $::env(ECO_OUT)]
set prefix $::env(ECO_PREFIX)
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES, MODES AND CORNERS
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
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $project_dir/constraints/lowari_edc.shift.sdc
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
set rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING ON THE SIGN-OFF PARASITICS
# Every net that the sign-off extracted from the start layout is timed by
# that extraction. The flow reads the release's worst top path 13 ps more
# optimistic, so only the nets that the ECO makes or rewires are timed by
# the flow's own estimate or extraction.
proc read_signoff_parasitics {} {
  global corners
  foreach corner $corners {
    set spef $::env(ECO_START_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
      error "eco: the sign-off parasitics $spef are missing"
    }
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}

proc timing_figures {stage} {
  global corners
  set figures {}
  foreach mode {func shift} {
    lappend figures ${stage}_${mode}_setup_wns_ps [format %.1f [worst_slack -max -scene ${mode}_SS]]
    foreach corner $corners {
      lappend figures ${stage}_${mode}_hold_wns_[string tolower $corner]_ps [format %.1f [worst_slack -min -scene ${mode}_$corner]]
    }
  }
  return $figures
}

estimate_parasitics -placement
read_signoff_parasitics
set summary_figures [timing_figures start]
puts "eco: start $summary_figures"

# CONE OF THE PATCHED NETLIST
# Each line names a changed register, a net at the cone's edge with the
# register pin or port that drives it, or a cell of the cone with its
# connections, in the synthesized netlist's names.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set registers {}
set boundary [dict create]
set cone_cells {}
set source [open $::env(ECO_CONE)]
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    register {
      lappend registers [lindex $line 1] [lindex $line 3]
    }
    boundary {
      dict set boundary [lindex $line 1] [lrange $line 2 end]
    }
    cell {
      lappend cone_cells [lrange $line 1 end]
    }
    default {
      error "eco: line not read in $::env(ECO_CONE): $line"
    }
  }
}
close $source
if {[llength $registers] == 0 || [llength $cone_cells] == 0} {
  error "eco: the cone file names no register or no cell"
}

# Nets at the cone's edge are the start layout's nets on the same driver.
proc boundary_net {kind name pin} {
  global block
  if {$kind eq "port"} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "eco: port $name is not in the layout"
    }
    return [$term getNet]
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net in the layout"
  }
  return $net
}

# FILL AND INCREMENTAL SESSION
# The fill comes out now and goes back after routing. Fill cells keep
# their row and site in their names, so only the gaps beside new cells
# change.
remove_fillers
global_route -start_incremental

# OLD CONES
# Each changed register lets go of its D net, and the cells that then
# drive nothing are removed, net by net back towards the registers.
set touched_nets {}
set removed_cells {}
set dead_nets {}
foreach {register d_net} $registers {
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the layout"
  }
  set d_pin [$inst findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  if {$old_net ne "NULL"} {
    lappend dead_nets $old_net
  }
}
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend touched_nets [$net getName]
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$inst getName] in $removed_cells} {
    lappend touched_nets [$net getName]
    continue
  }
  set other_load 0
  foreach iterm [$inst getITerms] {
    set out_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $out_net ne "NULL" && $out_net ne $net} {
      set other_load 1
    }
  }
  if {$other_load} {
    lappend touched_nets [$net getName]
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set in_net [$iterm getNet]
    if {[$iterm isInputSignal] && $in_net ne "NULL"} {
      lappend inputs $in_net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach in_net $inputs {
    if {$in_net ni $dead_nets} {
      lappend dead_nets $in_net
    }
  }
}

# NEW CONES
# Cells and inner nets take the ECO's prefix. Each new cell starts at the
# mean place of the start layout's pins that it reaches, and is then
# legalized with every start cell held.
set db [ord::get_db]
set net_map [dict create]
proc cone_net {name} {
  global net_map boundary block prefix touched_nets
  if {[dict exists $net_map $name]} {
    return [dict get $net_map $name]
  }
  if {[dict exists $boundary $name]} {
    set net [boundary_net {*}[dict get $boundary $name]]
    lappend touched_nets [$net getName]
  } else {
    set net_name $prefix[string trim $name _]
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} {
      error "eco: net $net_name can't be made"
    }
    lappend touched_nets $net_name
  }
  dict set net_map $name $net
  return $net
}

set added_cells {}
foreach entry $cone_cells {
  set name [lindex $entry 0]
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "eco: cell [lindex $entry 1] is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name can't be made"
  }
  foreach {pin net_name} [lrange $entry 2 end] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [lindex $entry 1] has no pin $pin"
    }
    $iterm connect [cone_net $net_name]
  }
  lappend added_cells $inst
}
foreach {register d_net} $registers {
  [[$block findInst [db_name $register]] findITerm D] connect [cone_net $d_net]
}
global_connect
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed"

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
for {set round 0} {$round < 8 && [llength $placed] < [llength $added_cells]} {incr round} {
  foreach inst $added_cells {
    if {$inst in $placed} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($other_inst in $added_cells && $other_inst ni $placed)} {
          continue
        }
        lassign [iterm_center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
  }
}
if {[llength $placed] < [llength $added_cells]} {
  error "eco: [expr {[llength $added_cells] - [llength $placed]}] new cells reach no placed pin"
}

proc legalize_new {new_cells} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $added_cells
write_db $out_dir/placed.odb

# TIMING OF THE NEW CONES
# The new and rewired nets are estimated from the placement, every other
# net keeps its sign-off extraction. Repairs may change only the new cells
# and nets, so the start layout's cells and the clock tree stay as they are.
estimate_parasitics -placement
read_signoff_parasitics
set new_nets {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [string match $prefix* [$net getName]]} {
      lappend new_nets [$net getName]
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [lsort -unique $new_nets] {
  unset_dont_touch [get_nets $name]
}
set endpoints {}
foreach {register d_net} $registers {
  lappend endpoints [get_pins [db_name $register]/D]
}
file delete $out_dir/cone_timing.txt
foreach mode {func shift} {
  foreach corner $corners {
    report_checks -path_delay min_max -scene ${mode}_$corner -to $endpoints -format full_clock_expanded -digits 1 >> $out_dir/cone_timing.txt
  }
}
set cone_setup [worst_slack -max -scene func_SS]
set cone_hold [tcl::mathfunc::min [worst_slack -min -scene func_SS] [worst_slack -min -scene func_FF]]
puts [format "eco: placed, worst setup %.1f ps, worst hold %.1f ps" $cone_setup $cone_hold]

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -skip_cell_moves -skip_last_gasp
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
lappend added_cells {*}$repair_cells
if {[llength $repair_cells] > 0} {
  puts "eco: timing repair added [llength $repair_cells] cells"
  legalize_new $added_cells
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# ROUTE
# Wires of every net whose pins changed are taken out and routed again.
set touched_nets [lsort -unique $touched_nets]
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_route.rpt -verbose 0

# FILL
set fill_cells {}
foreach vt $vt_flavours {
  set tag [string map {VT {}} $vt]
  foreach stem {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${stem}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTER CHECK
set violations [router_violations $out_dir/drc_filled.rpt]
puts "eco: $violations router violations after fill"
if {$violations > 0} {
  detailed_route -output_drc $out_dir/drc_mend.rpt -verbose 1
  set violations [router_violations $out_dir/drc_filled.rpt]
}
if {$violations > 0} {
  error "eco: $violations router violations remain, listed in $out_dir/drc_filled.rpt"
}
set antennas [check_antennas -report_file $out_dir/antenna.txt]
set faults [wiring_faults]
if {$faults > 0} {
  error "eco: the wiring check found $faults faults"
}

# FINAL VIEWS
set physical_cells [concat $fill_cells $tap_cell]
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $physical_cells $out_dir/$design_top.v

# REPORTS
# The flow's extraction of the routed ECO, with the sign-off parasitics of
# the start layout on every net that the sign-off extracted.
extract_for_timing $rules_file
lappend summary_figures {*}[timing_figures flow]
set rewired {}
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend rewired $name
  }
}
write_spef -nets $rewired $out_dir/rewired.spef
read_signoff_parasitics
foreach corner $corners {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $out_dir/rewired.spef
  }
}
lappend summary_figures {*}[timing_figures final]
foreach mode {func shift} {
  report_checks -path_delay max -scene ${mode}_SS -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths_$mode.txt
  foreach corner $corners {
    report_checks -path_delay min -scene ${mode}_$corner -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_${mode}_[string tolower $corner].txt
  }
}
file delete $out_dir/cone_timing_routed.txt
foreach mode {func shift} {
  foreach corner $corners {
    report_checks -path_delay min_max -scene ${mode}_$corner -to $endpoints -format full_clock_expanded -digits 1 >> $out_dir/cone_timing_routed.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set listing [open $out_dir/cells.txt w]
foreach name $removed_cells {
  puts $listing "removed $name"
}
foreach inst $added_cells {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $touched_nets {
  puts $listing "rerouted $name"
}
close $listing

set summary [open $out_dir/summary.txt w]
foreach {key value} $summary_figures {
  puts $summary "$key $value"
}
puts $summary "cells_added [llength $added_cells]"
puts $summary "cells_removed [llength $removed_cells]"
puts $summary "nets_rerouted [llength $touched_nets]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

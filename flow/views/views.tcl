source $::env(VIEW_SETTINGS)
source $::env(LAYOUT_HOOKS)
source [file join [file dirname [info script]] libraries.tcl]
set final_dir [file normalize $::env(VIEW_FINAL)]
set out_dir [file normalize $::env(VIEW_OUT)]
set work_dir $out_dir/work
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
file mkdir $work_dir
set_thread_count $threads

# LIBRARIES AND LAYOUT
# One corner a session, so that each model keeps its own clock-to-output.
read_corner_views $corner
read_db $final_dir/$design_top.odb

# CONSTRAINTS
# The functional constraints of the grade at hand (VIEW_FUNC_SDC) without
# their input driving cells, which the model would count into every arc. The
# trees are built, so the port budgets count from the mean arrival.
set source [open $::env(VIEW_FUNC_SDC)]
set constraints [read $source]
close $source
set model_sdc $work_dir/${design_top}_model_$suffix.sdc
set target [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The reset inputs are asynchronous and each enters through synchronizers
# that the block bounds itself. The model would turn those bounds into setup
# and hold checks against the clocks, so it has no check on these pins, and
# the chip bounds its own wire to them.
set reset_inputs [get_ports -quiet {core_rst_n lane_rst_n*}]
if {[llength $reset_inputs] == 0} {
  error "views: no reset input found"
}
set_false_path -from $reset_inputs

# SCAN ARCS
# One model serves both modes, so scan_mode is left free and the clock muxes
# pass scan_clk beside the functional clocks, which never run with it.
# scan_en stays at 0, because a clock gate held open passes no edge in the
# timer.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
set_clock_groups -logically_exclusive -group scan_clk -group $functional_clocks

# EXTRACTED WIRES
# The sign-off's extraction, from a DEF of the final database.
source $rc_script
source $project_dir/flow/openrcx.tcl
openrcx_read $work_dir/rcx_$suffix $design_top

# TIMING MODEL
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top $out_dir/${design_top}_$suffix.lib
puts "views: [llength [get_ports *]] ports in the $corner model"

# SS ONLY
# The abstracts, netlists and parasitics do not depend on the corner.
if {$corner eq "SS"} {
  # ABSTRACTS
  # The blocked abstract gives the pins, and the detailed one the supply
  # straps above the routing layers. The outline is drawn from both later.
  write_abstract_lef -bloat_occupied_layers $work_dir/${design_top}_blocked.lef
  write_abstract_lef $work_dir/${design_top}_detailed.lef

  # NETLISTS
  # Cells without a signal pin (taps, fillers and decaps) stay out of the
  # functional netlist and stand in the one with supply pins.
  set block [ord::get_db_block]
  set physical_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical_cells || [$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_cells $name
    }
  }
  write_verilog -remove_cells $physical_cells $out_dir/$design_top.v
  write_verilog -include_pwr_gnd $out_dir/${design_top}_supply.v
  puts "views: physical cells [lsort $physical_cells]"

  # PARASITICS
  # ASAP7's extraction rules hold a single corner, so the one SPEF that the
  # timing model was written on serves SS, TT and FF alike.
  file copy -force $work_dir/rcx_$suffix/$design_top.spef $out_dir/$design_top.spef
}

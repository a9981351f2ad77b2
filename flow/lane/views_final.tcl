source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set build_dir [file normalize $::env(LANE_BUILD)]
set out_dir $build_dir/views
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES AND LAYOUT
# One corner a session, so that every view keeps its own clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files($corner) $macro_lib_files] {
  read_liberty $lib
}
read_db $build_dir/final/$design_top.odb

# CONSTRAINTS
# The input driving cells are left out, since the model would count them
# into every arc and the top adds its own drivers. The constraints are read
# over the built trees, so the port budgets count from the mean arrival.
set source [open $func_sdc]
set constraints [read $source]
close $source
set view_sdc $out_dir/${design_top}_final_views.sdc
set target [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# lane_rst_n is asynchronous, and the lane bounds its way to both reset
# synchronizers itself. The model would turn that bound into setup and hold
# checks against both clocks, so the view has no check on the pin, and the
# top bounds its own wire from the port to the pin instead.
set_false_path -from [get_ports lane_rst_n]

# SCAN ARCS
# The top times its shift mode through these views as well, so scan_mode is
# left free and the clock muxes pass scan_clk beside the functional clocks,
# which never run with it. scan_en stays at 0, because a clock gate held open
# passes no edge in the timer.
unset_case_analysis [get_ports scan_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk lane_clk}

# EXTRACTED WIRES
source $rc_script
source $project_dir/flow/openrcx.tcl
read_spef [openrcx_spef $build_dir/final/$design_top.def $out_dir/${design_top}_$suffix.spef]

# VIEWS
# The model carries each clock pin's own tree delay, which the top's tree
# is balanced against.
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top $out_dir/${design_top}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
}

# CLOCK ARRIVALS INSIDE THE LANE
# Earliest, mean and latest arrival at the registers of each clock off the
# lane's skew schedule, and the latest edge at any of its sinks, from its
# pin, for the top's clock report.
set scheduled {}
set source [open $project_dir/flow/lane/skew_schedule.csv]
gets $source
while {[gets $source line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend scheduled [get_full_name [get_pins [lindex [split $line ,] 0]]]
  }
}
close $source

set report [open $out_dir/${design_top}_clocks_$suffix.txt w]
foreach clock {core_clk lane_clk} {
  set total 0.0
  set count 0
  set earliest Inf
  set latest -Inf
  set insertion -Inf
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set insertion [expr {max($insertion, $late)}]
    if {[get_full_name $pin] in $scheduled || [get_property [get_cells -of_objects $pin] ref_name] eq $table_macro} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    incr count
  }
  if {$count == 0} {
    error "views_final: $clock reaches no register"
  }
  puts $report [format "%s %d %.1f %.1f %.1f %.1f" $clock $count $earliest [expr {$total / $count}] $latest $insertion]
}
close $report

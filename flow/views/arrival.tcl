source $::env(VIEW_SETTINGS)
source $::env(LAYOUT_HOOKS)
source [file join [file dirname [info script]] libraries.tcl]
set final_dir [file normalize $::env(VIEW_FINAL)]
set mode_sdc [file normalize $::env(VIEW_SDC)]
set report_file [file normalize $::env(VIEW_ARRIVALS)]
set corner $::env(VIEW_CORNER)
file mkdir [file dirname $report_file]
file delete $report_file
set_thread_count $threads

# LAYOUT AND CONSTRAINTS
# The mode's own constraints, read over the built trees with one corner
# loaded and the wires extracted.
read_corner_views $corner
read_db $final_dir/$design_top.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $rc_script
source $project_dir/flow/openrcx.tcl
openrcx_read [file rootname $report_file]_rcx $design_top

# REFERENCED CLOCKS
set source [open $mode_sdc]
set referenced [lsort -unique [regexp -all -inline {at_mean_arrival\s+(\S+)\]} [read $source]]]
close $source
set clocks {}
foreach {match clock} $referenced {
  lappend clocks $clock
}
if {[llength $clocks] == 0} {
  error "arrival: $mode_sdc counts no budget from a mean arrival"
}

# MEAN ARRIVAL
# Every rising-edge register of the clock counts, each at the midpoint of
# its early and late arrival. Macros and clock gates are no sinks of the
# tree and are left out.
set report [open $report_file.part w]
foreach clock [lsort -unique $clocks] {
  set total 0.0
  set early_total 0.0
  set late_total 0.0
  set count 0
  set earliest Inf
  set latest -Inf
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gates 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gates 1
      }
    }
    if {$gates} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "arrival: [get_full_name $pin] has no $clock arrival"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    set early_total [expr {$early_total + $early}]
    set late_total [expr {$late_total + $late}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    incr count
  }
  if {$count == 0} {
    error "arrival: $clock reaches no register at $corner"
  }
  set mean [expr {$total / $count}]

  # The sign-off constraints' own figure, as a cross-check of this count.
  set reference [mean_clock_arrival $clock]
  if {abs($reference - $mean) > 0.05} {
    error [format "arrival: %s at %s measures %.3f ps, the constraints' helper %.3f ps" $clock $corner $mean $reference]
  }
  puts $report [format "%s %s %d %.3f %.3f %.3f %.3f %.3f %.3f" $clock $corner $count $mean \
    [expr {$early_total / $count}] [expr {$late_total / $count}] $earliest $latest $reference]
  puts [format "arrival: %s at %s mean %.1f ps over %d registers (%.1f to %.1f ps)" $clock $corner $mean $count $earliest $latest]
}
close $report
file rename -force $report_file.part $report_file

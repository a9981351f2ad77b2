set failures 0
set verdicts {}
set started [clock milliseconds]

# Verdicts are printed at the end, so that a session that stops early
# prints no PASS.
proc verdict {rule passed detail} {
  global failures verdicts
  if {$passed} {
    lappend verdicts "PASS $rule: $detail"
  } else {
    lappend verdicts "FAIL $rule: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL inputs: $message"
  exit 1
}

# LIMITS
# A driver that has loads must have parasitics. Outputs that drive nothing,
# such as the unused carry outputs of full adders, have no routed net and
# are only counted.
set loaded_unannotated_limit 0
set partly_annotated_limit 0
set worst_paths 5

# INPUTS
# FLAT_MODE is func or shift and FLAT_CORNER is SS or FF, one pair a
# session. FLAT_SDC is the top's constraints of that mode, and FLAT_LANE_SDC
# the lane's, whose exceptions inside the lane are applied to every copy.
# FLAT_LANE_SUMMARY holds the routed lane's own slack figures.
foreach name {FLAT_SETTINGS FLAT_LANE_SETTINGS FLAT_TOP_NETLIST FLAT_LANE_NETLIST
    FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC FLAT_LANE_SDC FLAT_LANE_SUMMARY} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {![info exists ::env(FLAT_MODE)] || $::env(FLAT_MODE) ni {func shift}} {
  stop "FLAT_MODE is not func or shift"
}
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {SS FF}} {
  stop "FLAT_CORNER is not SS or FF"
}
if {![info exists ::env(FLAT_OUT)] || $::env(FLAT_OUT) eq ""} {
  stop "FLAT_OUT is not set"
}

# SETTINGS
# The lane's settings run in an interpreter of their own, since both levels
# set the same names. The session's mode and corner are set after the
# settings, whose loops use those names.
if {[catch {
  source $::env(FLAT_SETTINGS)
  set lane_settings [interp create]
  $lane_settings eval [list source $::env(FLAT_LANE_SETTINGS)]
  set lane_macro_libs [$lane_settings eval {set macro_lib_files}]
  interp delete $lane_settings
} message]} {
  stop $message
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set lane_figures {}
set source [open $::env(FLAT_LANE_SUMMARY)]
while {[gets $source line] >= 0} {
  if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
    dict set lane_figures {*}$line
  }
}
close $source
set lane_hold_key ${mode}_hold_wns_[string tolower $corner]_ps
if {![dict exists $lane_figures $lane_hold_key]} {
  stop "the lane summary has no figure $lane_hold_key"
}

# NETLISTS AND LIBRARIES
# No LEF is read, so the design is linked from Liberty alone and the lane
# netlist stands in for the lane's own timing view.
if {[catch {
  set_thread_count $threads
  foreach lib [concat $lib_files($corner) $lib_dir/$bank_macro.lib $lane_macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $design_top
} message]} {
  stop $message
}

# A cell that is in no library links as an empty box, so every cell type
# of the netlists is looked up.
set cell_types {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  dict incr cell_types [get_property $cell ref_name]
}
if {![dict size $cell_types]} {
  stop "$design_top links no cell"
}
dict for {type count} $cell_types {
  if {![llength [get_lib_cells -quiet */$type]]} {
    stop "$count cells of type $type are in no library"
  }
}
set lanes [get_cells -quiet -filter "ref_name == $lane_macro" *]
if {![llength $lanes]} {
  stop "the top holds no $lane_macro"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    stop "[get_full_name $lane] is not linked to the lane netlist"
  }
}
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
verdict link 1 "$design_top with [llength $lanes] lanes ([join $lane_names {, }]), [sta::network_leaf_instance_count] cells"

# PARASITICS
# Each lane copy takes the routed lane's own extraction.
if {[catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lane_names {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
} message]} {
  stop $message
}

# CONSTRAINTS
# The top's constraints of the mode are read whole. The lane's exceptions
# on its clock crossings name cells inside the lane only, and the flat
# netlist would otherwise time those crossings as synchronous paths, so each
# is applied under every lane instance. Exceptions that name a lane port or
# a variable of the lane's constraints belong to the lane's boundary, which
# the top's constraints take over, and are listed instead.
if {[catch {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  stop $message
}
set source [open $::env(FLAT_LANE_SDC)]
set lane_sdc [read $source]
close $source
set lane_exceptions {}
set boundary_exceptions {}
set command ""
foreach line [split $lane_sdc \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set command [string trim [regsub -all {\\\n} $command " "]]
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $command]} {
    if {[string match {*get_ports*} $command] || [string match {*$*} $command]} {
      lappend boundary_exceptions $command
    } else {
      lappend lane_exceptions $command
    }
  }
  set command ""
}
if {[catch {
  foreach lane $lane_names {
    current_instance $lane
    foreach exception $lane_exceptions {
      eval $exception
    }
  }
  current_instance
} message]} {
  stop "a lane exception fails: $message"
}
puts "INFO constraints: [file tail $::env(FLAT_SDC)], and [llength $lane_exceptions] exceptions of [file tail $::env(FLAT_LANE_SDC)] under each lane"
foreach exception $boundary_exceptions {
  puts "INFO lane boundary exception left to the top's constraints: $exception"
}

# PORT BUDGET REFERENCES
# The port budgets count from the register nearest the mean clock arrival.
# Here the lanes' registers take part in that mean, while the top's own
# timing sees the lanes as cells and leaves them out, so the reference can
# move. The register chosen is logged for each clock that the budgets name.
set source [open $::env(FLAT_SDC)]
set budget_clocks [lsort -unique [regexp -all -inline {at_mean_arrival\s+\w+} [read $source]]]
close $source
foreach call $budget_clocks {
  set clock [lindex $call 1]
  if {[catch {set reference [at_mean_arrival $clock]} message]} {
    stop "the port budget reference of $clock can't be found: $message"
  }
  set at [lsearch $reference -reference_pin]
  if {$at < 0} {
    stop "the port budgets of $clock have no reference register"
  }
  set pin [lindex $reference $at+1]
  puts "INFO port budget reference of $clock: [get_full_name $pin]"
}

# PORT PATHS
# The port budgets belong to the top, whose sign-off judges them against its
# own registers. Here the lanes' registers move the mean-arrival reference
# (in shift mode by most of the 270 ps between the top's and the lanes'
# scan_clk arrivals), so port paths are reported and then left out of the
# verdicts, which judge paths between registers and memories.
set port_inputs [all_inputs -no_clocks]
set port_outputs [all_outputs]
foreach check {setup hold} delay {max min} {
  set port_ends [concat [find_timing_paths -path_delay $delay -from $port_inputs -sort_by_slack] \
    [find_timing_paths -path_delay $delay -to $port_outputs -sort_by_slack]]
  set port_worst ""
  foreach end $port_ends {
    set slack [get_property $end slack]
    if {$port_worst eq "" || $slack < [lindex $port_worst 0]} {
      set port_worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$port_worst ne ""} {
    puts [format "INFO port %s worst: %8.1f ps  %s -> %s (judged by the top's sign-off)" $check {*}$port_worst]
  }
}
set_false_path -from $port_inputs
set_false_path -to $port_outputs

# LANE SCAN INPUTS IN FUNCTIONAL MODE
# The top's functional constraints leave setup from core_clk to lane 0's
# scan_in pins untimed, and bound the wires from each lane's last latch to
# the next lane's scan_in pins by 600 ps with no hold check. Here those are
# hierarchical pins, which -to does not take, so the same exceptions are
# set through them.
if {$mode eq "func"} {
  set first_lane [lindex $lane_names 0]
  set first_scan_inputs [get_pins -quiet $first_lane/scan_in*]
  set chained_scan_inputs [get_pins -quiet [lmap lane [lrange $lane_names 1 end] {string cat $lane /scan_in*}]]
  set chained_launch [get_clocks -quiet [lmap lane [lrange $lane_names 0 end-1] {string cat lane_clk [string index $lane end]}]]
  if {![llength $first_scan_inputs] || ![llength $chained_scan_inputs]} {
    stop "no lane scan_in pin was found in functional mode"
  }
  if {[llength $chained_launch] != [llength $lane_names] - 1} {
    stop "the lane clocks that launch into the next lane's scan_in are not all defined"
  }
  set_false_path -setup -from [get_clocks core_clk] -through $first_scan_inputs
  set_max_delay 600 -ignore_clock_latency -from $chained_launch -through $chained_scan_inputs
  set_false_path -hold -from $chained_launch -through $chained_scan_inputs
  puts "INFO func: setup from core_clk through [llength $first_scan_inputs] scan_in pins of $first_lane left out, and [llength $chained_scan_inputs] scan_in pins of the other lanes bounded by 600 ps from [join [lmap clock $chained_launch {get_name $clock}] {, }], as in the top's constraints"

  # The scan return from the last lane into the top's chains has one more
  # core_clk period for setup in the top's constraints, from that lane's
  # clock pin through its scan_out pins. Here the clock pin is hierarchical
  # and starts no path, so the lane clock that drives it stands in.
  set last_lane [lindex $lane_names end]
  set return_pins [get_pins -quiet $last_lane/scan_out*]
  set return_clock [get_clocks -quiet lane_clk[string index $last_lane end]]
  if {![llength $return_pins] || [llength $return_clock] != 1} {
    stop "no scan_out pin of $last_lane or no clock lane_clk[string index $last_lane end] in functional mode"
  }
  set_multicycle_path 2 -setup -from $return_clock -through $return_pins
  set_multicycle_path 1 -hold -from $return_clock -through $return_pins
  puts "INFO func: the scan return through [llength $return_pins] scan_out pins of $last_lane has two core_clk periods for setup from [get_name $return_clock], as in the top's constraints"
}

# SCAN FLOP DATA PINS IN SHIFT MODE
# Shift mode holds scan_en at 1, so every scan flop loads SI, while the
# library's checks at D do not depend on SE. D is left out in this mode.
if {$mode eq "shift"} {
  set scan_data_pins {}
  foreach pattern [concat * [lmap lane $lane_names {string cat $lane /*}]] {
    foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern] {
      lappend scan_data_pins [get_full_name $cell]/D
    }
  }
  if {![llength $scan_data_pins]} {
    stop "no scan flop was found in shift mode"
  }
  set_false_path -to [get_pins $scan_data_pins]
  puts "INFO shift: [llength $scan_data_pins] scan flop D pins left out"
}

# ANNOTATION
if {[catch {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
} message]} {
  stop $message
}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partly_annotated]} {
  stop "the parasitic annotation report can't be read"
}
set loaded_unannotated {}
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "the parasitic annotation report names $name, which is no pin"
  }
  incr listed
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded_unannotated $name
  }
}
if {$listed != $unannotated} {
  stop "the parasitic annotation report counts $unannotated unannotated drivers but lists $listed"
}
set dangling [expr {$unannotated - [llength $loaded_unannotated]}]
verdict annotation [expr {[llength $loaded_unannotated] <= $loaded_unannotated_limit && $partly_annotated <= $partly_annotated_limit}] \
  "[llength $loaded_unannotated] drivers with loads lack parasitics (at most $loaded_unannotated_limit), $partly_annotated are partly annotated (at most $partly_annotated_limit), $dangling drive nothing"
foreach name [lrange $loaded_unannotated 0 19] {
  puts "INFO unannotated driver with loads: $name"
}

# TIMING
# A session that finds no clock or no constrained endpoint has not timed,
# and stops.
if {[catch {
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set setup_violations [sta::endpoint_violation_count max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  set hold_violations [sta::endpoint_violation_count min]
  set endpoints [sta::endpoint_count]
} message]} {
  stop $message
}
if {![llength [all_clocks]] || $endpoints == 0} {
  stop "nothing was timed: [llength [all_clocks]] clocks, $endpoints endpoints"
}
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "a slack of $value ps is no timing result"
  }
}
puts [format "INFO timed: %s at %s, %d clocks, %d endpoints" $mode $corner [llength [all_clocks]] $endpoints]

# PATHS BY LEVEL
# Paths are sorted by where they start and end: in the top, in a lane, or
# in two different lanes. The start and end objects are the registers and
# memories of each level, with the top's ports on the top's side.
proc level_of {name} {
  global lane_names
  foreach lane $lane_names {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  return top
}

proc storage_cells {pattern} {
  concat [get_cells -quiet -filter "is_sequential == 1" $pattern] [get_cells -quiet -filter "is_memory == 1" $pattern]
}

set top_cells [storage_cells *]
set top_starts [concat [all_inputs] $top_cells]
set top_ends [concat $top_cells [all_outputs]]
set lane_cells {}
foreach lane $lane_names {
  dict set lane_cells $lane [storage_cells $lane/*]
}
set all_lane_cells [concat {*}[dict values $lane_cells]]
set lane_inputs [get_pins -quiet -filter "direction == input" [lmap lane $lane_names {string cat $lane /*}]]

# The worst path ends of a category, each as {slack startpoint endpoint}.
# The query is searched per path group, and its ends are sorted into
# categories here.
proc worst_ends {delay category args} {
  global worst_paths
  set found {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count [expr {4 * $worst_paths}] -sort_by_slack {*}$args] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set from [level_of $start]
    set to [level_of $finish]
    switch $category {
      top_to_lane {set keep [expr {$from eq "top" && $to ne "top"}]}
      lane_to_top {set keep [expr {$from ne "top" && $to eq "top"}]}
      inside_lane {set keep [expr {$from ne "top" && $from eq $to}]}
      lane_to_lane {set keep [expr {$from ne "top" && $to ne "top" && $from ne $to}]}
    }
    if {$keep} {
      lappend found [list [get_property $end slack] $start $finish]
    }
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$worst_paths - 1}]
}

set queries [dict create \
  top_to_lane [list -from $top_starts -to $all_lane_cells] \
  lane_to_top [list -from $all_lane_cells -to $top_ends] \
  lane_to_lane [list -from $all_lane_cells -through $lane_inputs -to $all_lane_cells]]
foreach lane $lane_names {
  dict set queries inside_lane.$lane [list -from [dict get $lane_cells $lane] -to [dict get $lane_cells $lane]]
}

foreach check {setup hold} delay {max min} {
  report_checks -path_delay $delay -group_path_count $worst_paths -format full_clock_expanded -digits 1 > $out_dir/worst_$check.txt
  set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$end ne ""} {
    puts [format "INFO %s worst: %8.1f ps  %s -> %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

set ends {}
set worst {}
foreach category {top_to_lane lane_to_top inside_lane lane_to_lane} {
  foreach check {setup hold} {
    file delete $out_dir/${category}_$check.txt
  }
}
foreach check {setup hold} delay {max min} {
  dict for {query arguments} $queries {
    set category [lindex [split $query .] 0]
    dict lappend ends $check.$category {*}[worst_ends $delay $category {*}$arguments]
    report_checks -path_delay $delay -group_path_count $worst_paths -format full_clock_expanded -digits 1 \
      {*}$arguments >> $out_dir/${category}_$check.txt
  }
}
foreach check {setup hold} {
  foreach category {top_to_lane lane_to_top inside_lane lane_to_lane} {
    set list [lrange [lsort -real -index 0 [dict get $ends $check.$category]] 0 [expr {$worst_paths - 1}]]
    dict set worst $check.$category $list
    if {![llength $list]} {
      puts "INFO $check $category: no timed path"
    }
    foreach path $list {
      lassign $path slack start finish
      puts [format "INFO %s %s: %8.1f ps  %s -> %s" $check $category $slack $start $finish]
    }
  }
}

# TOP'S SHARE OF THE CORE_CLK INTERFACE
# At SS in functional mode, the top's part of the worst path through each
# wr_ pin of a lane is held to the top's share (lane_feed_budget in the
# top's settings). The part runs from the launching register's clock pin to
# the first cell pin inside the lane, the input buffer at the lane pin, since
# a path lists leaf pins only. FLAT_GRADE_SHARE gives the share of the
# 8 GBd grade, whose layout is built with the 9 GBd grade's settings, and
# FLAT_FEED_SHARE stands in for either in the check's own cases.
if {$mode eq "func" && $corner eq "SS"} {
  if {[info exists ::env(FLAT_FEED_SHARE)]} {
    set feed_share $::env(FLAT_FEED_SHARE)
  } elseif {[info exists ::env(FLAT_GRADE_SHARE)]} {
    set feed_share $::env(FLAT_GRADE_SHARE)
  } elseif {[info exists lane_feed_budget]} {
    set feed_share $lane_feed_budget
  } else {
    stop "the top's settings give no lane_feed_budget"
  }
  set feed_worst {}
  set feed_pins 0
  set feed_untimed {}
  foreach lane $lane_names {
    set lane_worst {}
    foreach pin [get_pins -quiet -filter "direction == input" $lane/wr_*] {
      set pin_name [get_full_name $pin]
      set path [lindex [find_timing_paths -path_delay max -through $pin -sort_by_slack] 0]
      if {$path eq ""} {
        lappend feed_untimed $pin_name
        continue
      }
      set points [get_property $path points]
      set start [get_cells -of_objects [get_property $path startpoint]]
      set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
      if {$clock_pin eq ""} {
        stop "the path through $pin_name starts at [get_full_name $start], which has no CLK pin"
      }
      set launch [get_property $clock_pin arrival_max_rise]
      set part ""
      foreach point $points {
        if {[string first $lane/ [get_full_name [get_property $point pin]]] == 0} {
          set part [expr {[get_property $point arrival] - $launch}]
          break
        }
      }
      if {$part eq ""} {
        stop "the worst path through $pin_name has no pin inside $lane"
      }
      incr feed_pins
      if {$lane_worst eq "" || $part > [lindex $lane_worst 0]} {
        set lane_worst [list $part [get_full_name $clock_pin] $pin_name]
      }
    }
    if {$lane_worst eq ""} {
      stop "$lane has no wr_ input pin"
    }
    puts [format "INFO feed share %s: %6.1f ps  %s -> %s" $lane {*}$lane_worst]
    if {$feed_worst eq "" || [lindex $lane_worst 0] > [lindex $feed_worst 0]} {
      set feed_worst $lane_worst
    }
  }
  # Pins that the lane leaves unread (wr_cfg_data[23:21]) start no path.
  foreach pin_name $feed_untimed {
    puts "INFO feed share: no timed path through $pin_name"
  }
  verdict feed_share [expr {[lindex $feed_worst 0] <= $feed_share}] \
    [format "worst %.1f ps from a launching clock pin to the first cell at a lane's wr_ pin, over %d pins, %d pins with no timed path, share %.1f ps (%s -> %s)" \
      [lindex $feed_worst 0] $feed_pins [llength $feed_untimed] $feed_share {*}[lrange $feed_worst 1 2]]
}

# LANE HOLD
# For the record, the worst hold slack inside the lane copies against the
# routed lane's own figure, which also holds its port budgets.
set inside_hold [lindex [dict get $worst hold.inside_lane] 0 0]
set lane_hold [dict get $lane_figures $lane_hold_key]
if {$inside_hold ne ""} {
  puts [format "INFO lane hold: %.1f ps inside the lanes here, %.1f ps in the routed lane's own timing (%s)" \
    $inside_hold $lane_hold $lane_hold_key]
}

# VERDICTS
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
verdict setup [expr {$setup_wns >= 0}] [format "worst %.1f ps, total %.1f ps, %d violating endpoints" $setup_wns $setup_tns $setup_violations]
verdict hold [expr {$hold_wns >= 0}] [format "worst %.1f ps, total %.1f ps, %d violating endpoints" $hold_wns $hold_tns $hold_violations]

set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "lanes [llength $lane_names]"
puts $summary "cells [sta::network_leaf_instance_count]"
puts $summary "endpoints $endpoints"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary "setup_violating_endpoints $setup_violations"
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "hold_violating_endpoints $hold_violations"
foreach check {setup hold} {
  foreach category {top_to_lane lane_to_top inside_lane lane_to_lane} {
    set slack [lindex [dict get $worst $check.$category] 0 0]
    puts $summary [format "%s_%s_wns_ps %s" $category $check [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
  }
}
puts $summary [format "lane_own_hold_wns_ps %.1f" $lane_hold]
puts $summary "unannotated_loaded_drivers [llength $loaded_unannotated]"
puts $summary "unannotated_dangling_drivers $dangling"
puts $summary "partly_annotated_drivers $partly_annotated"
puts $summary [format "wall_s %.1f" $elapsed]
puts $summary "failures $failures"
close $summary
puts [format "INFO time: %.1f s" $elapsed]
puts [join $verdicts \n]

if {$failures > 0} {
  exit 1
}

set failures 0

proc verdict {rule passed detail} {
  global failures judged
  if {!$judged} {
    puts "INFO $rule: $detail"
  } elseif {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL inputs: $message"
  exit 1
}

# LIMITS
# Clock targets, in ps. core_clk counts from the top pin to every register
# that it clocks, in the top and in the lanes.
set insertion_limit(core_clk) 600
set skew_limit(core_clk) 100
set insertion_limit(lane_clk) 350
set skew_limit(lane_clk) 80
set schedule_tolerance 15
set hold_share_limit 10.0
set slvt_share_limit 35.0

# INPUTS
# CLOCK_CORNER is SS, which is judged, or FF, which is only reported.
# CLOCK_LANE_ARRIVALS is the routed lane's own table, at the same corner,
# of the earliest, mean and latest arrival from each clock pin at the
# registers off the lane's schedule, and of the latest at any of its sinks.
# CLOCK_SDC is the functional constraints of the grade at hand.
foreach name {CLOCK_DEF CLOCK_SETTINGS CLOCK_SCHEDULE CLOCK_SDC CLOCK_LANE_ARRIVALS LAYOUT_HOOKS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {SS FF}} {
  stop "CLOCK_CORNER is not SS or FF"
}
set report_corner $::env(CLOCK_CORNER)
set judged [expr {$report_corner eq "SS"}]

set schedule {}
set source [open $::env(CLOCK_SCHEDULE)]
set header [gets $source]
if {$header ne "sink,offset_ps,reason"} {
  stop "the schedule's first line is not sink,offset_ps,reason"
}
set line_number 1
while {[gets $source line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  lassign $fields sink offset
  set reason [string trim [join [lrange $fields 2 end] ,]]
  if {[llength $fields] < 3 || ![string is double -strict $offset] || $reason eq ""} {
    stop "line $line_number of the schedule is not a sink, an offset in ps and a reason"
  }
  dict set schedule $sink $offset
}
close $source
if {![dict size $schedule]} {
  stop "the schedule lists no sink"
}

set lane_arrivals {}
set source [open $::env(CLOCK_LANE_ARRIVALS)]
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6 || ![string is integer -strict [lindex $line 1]]} {
    stop "the lane arrivals hold a line that is not a clock, a count and four times: $line"
  }
  lassign $line clock count earliest mean latest insertion
  dict set lane_arrivals $clock [list $count $earliest $mean $latest $insertion]
}
close $source
foreach clock {core_clk lane_clk} {
  if {![dict exists $lane_arrivals $clock]} {
    stop "the lane arrivals have no line for $clock"
  }
}

if {[catch {
  source $::env(CLOCK_SETTINGS)
  source $::env(LAYOUT_HOOKS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $lib_files($report_corner) $lib_dir/$bank_macro.lib $lane_lib($report_corner)] {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  # The sign-off's extraction, into a scratch file.
  source $project_dir/flow/openrcx.tcl
  close [file tempfile spef /tmp/lowari_rcx.spef]
  read_spef [openrcx_spef $::env(CLOCK_DEF) $spef]
  file delete $spef [file rootname $spef].rcx.log
} message]} {
  stop $message
}
puts "INFO corner: $report_corner, layout [file normalize $::env(CLOCK_DEF)], constraints $::env(CLOCK_SDC)"

# ARRIVALS
# The arrival of a sink is taken midway between its early and late edge, as
# sign-off takes the mean clock arrival. Insertion delay and skew use the
# late and early edges themselves. A lane's registers arrive at its pin's
# arrival plus the lane's own tree, from the lane's table.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    stop "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set lanes [get_cells -filter "ref_name == $lane_macro"]
if {[llength $lanes] != 4} {
  stop "the layout holds [llength $lanes] lanes, not 4"
}

set scheduled_pins {}
dict for {sink offset} $schedule {
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    stop "the scheduled sink $sink is not one pin of the layout"
  }
  dict set scheduled_pins [get_full_name $pin] $offset
}

# CORE_CLK
set registers {}
set sinks {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $lane_macro} {
    continue
  }
  set name [get_full_name $pin]
  set edges [arrival $pin core_clk]
  dict set sinks $name $edges
  if {![dict exists $scheduled_pins $name] && $master ne $bank_macro} {
    dict set registers $name $edges
  }
}
if {![dict size $registers]} {
  stop "core_clk reaches no register of the top"
}

lassign [dict get $lane_arrivals core_clk] lane_count lane_earliest lane_mean lane_latest lane_insertion
set total 0.0
set count 0
set earliest Inf
set latest -Inf
dict for {name edges} $registers {
  lassign $edges early late
  set total [expr {$total + ($early + $late) / 2.0}]
  incr count
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
set top_mean [expr {$total / $count}]
set insertion $latest
dict for {name edges} $sinks {
  set insertion [expr {max($insertion, [lindex $edges 1])}]
}
foreach lane $lanes {
  lassign [arrival [get_pins [get_name $lane]/core_clk] core_clk] early late
  set early [expr {$early + $lane_earliest}]
  set late [expr {$late + $lane_latest}]
  set mean [expr {($early - $lane_earliest + $late - $lane_latest) / 2.0 + $lane_mean}]
  puts [format "INFO core_clk_lane: %s registers %.1f to %.1f ps, mean %.1f" [get_name $lane] $early $late $mean]
  set total [expr {$total + $lane_count * $mean}]
  incr count $lane_count
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
  set insertion [expr {max($insertion, $late - $lane_latest + $lane_insertion)}]
}
set mean [expr {$total / $count}]
set skew [expr {$latest - $earliest}]
puts [format "INFO core_clk_top: %d registers off the schedule, mean arrival %.1f ps" [dict size $registers] $top_mean]
verdict core_clk_insertion [expr {$insertion <= $insertion_limit(core_clk)}] \
  [format "%.1f ps, latest edge at any sink in the top and the lanes, limit %d ps" $insertion $insertion_limit(core_clk)]
verdict core_clk_skew [expr {$skew <= $skew_limit(core_clk)}] \
  [format "%.1f ps, latest late minus earliest early edge over %d registers off the schedule, mean arrival %.1f ps, limit %d ps" \
    $skew $count $mean $skew_limit(core_clk)]

# SCHEDULED SINKS
dict for {name offset} $scheduled_pins {
  if {![dict exists $sinks $name]} {
    set pin [get_pins $name]
    if {"core_clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      stop "core_clk does not reach the scheduled sink $name"
    }
    dict set sinks $name [arrival $pin core_clk]
  }
  lassign [dict get $sinks $name] early late
  set measured [expr {($early + $late) / 2.0 - $mean}]
  set error [expr {$measured - $offset}]
  verdict schedule [expr {abs($error) <= $schedule_tolerance}] \
    [format "%s offset %.1f ps against %.1f scheduled, off by %+.1f, tolerance %d" $name $measured $offset $error $schedule_tolerance]
}

# LANE CLOCKS
# lane_clkN reaches only lane N, so its registers are all inside the lane.
lassign [dict get $lane_arrivals lane_clk] lane_count lane_earliest lane_mean lane_latest lane_insertion
foreach lane $lanes {
  set pin [get_pins [get_name $lane]/lane_clk]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {[llength $clocks] != 1} {
    stop "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  lassign [arrival $pin $clock] early late
  set insertion [expr {$late + $lane_insertion}]
  set skew [expr {$late + $lane_latest - $early - $lane_earliest}]
  verdict lane_clk_insertion [expr {$insertion <= $insertion_limit(lane_clk)}] \
    [format "%s %.1f ps, latest edge at any sink of the lane, %.1f ps of it in the top, limit %d ps" $clock $insertion $late $insertion_limit(lane_clk)]
  verdict lane_clk_skew [expr {$skew <= $skew_limit(lane_clk)}] \
    [format "%s %.1f ps over %d registers off the lane's schedule, limit %d ps" $clock $skew $lane_count $skew_limit(lane_clk)]
}

# CELL SHARES
# Standard-cell area and counts leave out taps, fillers, decaps, macros and
# the spare cells (spare_*), which serve no function and would pad both
# shares. Hold buffers are the cells that hold repair names hold<N>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  stop "the layout holds no standard cell"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict hold_buffers [expr {$hold_share < $hold_share_limit}] \
  [format "%d buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit under %.0f%%" $holds $hold_area $hold_share $cell_area $hold_share_limit]
verdict slvt_cells [expr {$slvt_share <= $slvt_share_limit}] \
  [format "%d of %d cells, %.2f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_share_limit]

if {$failures} {
  puts "clock report: $failures rules fail at $report_corner"
  exit 1
}
puts "clock report: every rule passes at $report_corner"

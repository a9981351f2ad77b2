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
# Clock targets, in ps.
set insertion_limit(lane_clk) 350
set skew_limit(lane_clk) 80
set schedule_tolerance 15
set hold_share_limit 10.0
set slvt_share_limit 35.0

# INPUTS
# CLOCK_CORNER is SS, which is judged, or FF, which is only reported.
# CLOCK_SDC is the functional constraints of the grade at hand.
foreach name {CLOCK_DEF CLOCK_SETTINGS CLOCK_SCHEDULE CLOCK_SDC LAYOUT_HOOKS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {SS FF}} {
  stop "CLOCK_CORNER is not SS or FF"
}
set report_corner $::env(CLOCK_CORNER)
set judged [expr {$report_corner eq "SS"}]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}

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

if {[catch {
  source $::env(CLOCK_SETTINGS)
  source $::env(LAYOUT_HOOKS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $lib_files($report_corner) $macro_lib_files] {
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
# late and early edges themselves.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    stop "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set scheduled_pins {}
dict for {sink offset} $schedule {
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    stop "the scheduled sink $sink is not one pin of the layout"
  }
  dict set scheduled_pins [get_full_name $pin] $offset
}

foreach clock {core_clk lane_clk} {
  set registers {}
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    lassign [arrival $pin $clock] early late
    dict set sinks $name [list $early $late]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $scheduled_pins $name] && $master ne $table_macro} {
      dict set registers $name [list $early $late]
    }
  }
  if {![dict size $registers]} {
    stop "$clock reaches no register"
  }

  set total 0.0
  set earliest Inf
  set latest -Inf
  set insertion -Inf
  dict for {name edges} $registers {
    lassign $edges early late
    set total [expr {$total + ($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  dict for {name edges} $sinks {
    set insertion [expr {max($insertion, [lindex $edges 1])}]
  }
  set mean [expr {$total / [dict size $registers]}]
  set skew [expr {$latest - $earliest}]

  set detail [format "%.1f ps, latest edge at any sink of %d" $insertion [dict size $sinks]]
  if {[info exists insertion_limit($clock)]} {
    verdict ${clock}_insertion [expr {$insertion <= $insertion_limit($clock)}] "$detail, limit $insertion_limit($clock) ps"
  } else {
    puts "INFO ${clock}_insertion: $detail, counted into the top's own limit"
  }
  set detail [format "%.1f ps, latest late minus earliest early edge over %d registers off the schedule, mean arrival %.1f ps" \
    $skew [dict size $registers] $mean]
  if {[info exists skew_limit($clock)]} {
    verdict ${clock}_skew [expr {$skew <= $skew_limit($clock)}] "$detail, limit $skew_limit($clock) ps"
  } else {
    puts "INFO ${clock}_skew: $detail"
  }

  # SCHEDULED SINKS
  # The tables' clock pins are no register sinks to all_registers' eyes in
  # every tool, so they are looked up by name.
  dict for {name offset} $scheduled_pins {
    if {[dict exists $sinks $name]} {
      lassign [dict get $sinks $name] early late
    } else {
      set pin [get_pins $name]
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      lassign [arrival $pin $clock] early late
    }
    set measured [expr {($early + $late) / 2.0 - $mean}]
    set error [expr {$measured - $offset}]
    verdict schedule [expr {abs($error) <= $schedule_tolerance}] \
      [format "%s offset %.1f ps against %.1f scheduled, off by %+.1f, tolerance %d" $name $measured $offset $error $schedule_tolerance]
    dict unset scheduled_pins $name
  }
}
if {[dict size $scheduled_pins]} {
  stop "no clock reaches the scheduled sinks [dict keys $scheduled_pins]"
}

# CELL SHARES
# Standard-cell area and counts leave out taps, fillers, decaps and the
# spare cells (spare_*), which serve no function and would pad both shares.
# Hold buffers are the cells that hold repair names hold<N>.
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
  if {$master_name eq $table_macro || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] ||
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

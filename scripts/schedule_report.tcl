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
set schedule_tolerance 15

# The lane balance chain that the top's tree stage puts ahead of its root
# clock mux. Its buffers are counted apart from the tree's own buffers.
set delay_buffer_pattern core_clk_delay_*

# Scan pins of the ASAP7 scan flops. Paths into them are shown apart from
# the functional ones, since the timer checks them with scan_en at 0 too.
set scan_pins {SI SE}

# INPUTS
# SCHEDULE_LEVEL is lane or top and SCHEDULE_CORNER is SS, which is judged,
# or FF, which is only reported, one pair a session. SCHEDULE_OUT receives
# the session's table. At the top, SCHEDULE_LANE_ARRIVALS is the routed
# lane's own table of arrivals at the same corner. SCHEDULE_SDC is the
# functional constraints of the grade at hand.
foreach name {SCHEDULE_DEF SCHEDULE_SETTINGS SCHEDULE_CSV SCHEDULE_SDC LAYOUT_HOOKS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {![info exists ::env(SCHEDULE_LEVEL)] || $::env(SCHEDULE_LEVEL) ni {lane top}} {
  stop "SCHEDULE_LEVEL is not lane or top"
}
if {![info exists ::env(SCHEDULE_CORNER)] || $::env(SCHEDULE_CORNER) ni {SS FF}} {
  stop "SCHEDULE_CORNER is not SS or FF"
}
if {![info exists ::env(SCHEDULE_OUT)] || $::env(SCHEDULE_OUT) eq ""} {
  stop "SCHEDULE_OUT is not set"
}
set level $::env(SCHEDULE_LEVEL)
set report_corner $::env(SCHEDULE_CORNER)
set judged [expr {$report_corner eq "SS"}]
if {$level eq "top" && (![info exists ::env(SCHEDULE_LANE_ARRIVALS)] || ![file isfile $::env(SCHEDULE_LANE_ARRIVALS)])} {
  stop "SCHEDULE_LANE_ARRIVALS is not set or names no file"
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
file delete $::env(SCHEDULE_OUT)

# SCHEDULE
set schedule {}
set source [open $::env(SCHEDULE_CSV)]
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
  if {[dict exists $schedule $sink]} {
    stop "line $line_number of the schedule lists $sink a second time"
  }
  dict set schedule $sink $offset
}
close $source
if {![dict size $schedule]} {
  stop "the schedule lists no sink"
}

# LANE ARRIVALS
# Earliest, mean and latest arrival behind each lane clock pin at the
# lane's registers off its schedule, and the latest at any of its sinks.
set lane_arrivals {}
if {$level eq "top"} {
  set source [open $::env(SCHEDULE_LANE_ARRIVALS)]
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6 || ![string is integer -strict [lindex $line 1]]} {
      stop "the lane arrivals hold a line that is not a clock, a count and four times: $line"
    }
    lassign $line clock count earliest mean latest insertion
    dict set lane_arrivals $clock [list $count $mean]
  }
  close $source
  if {![dict exists $lane_arrivals core_clk]} {
    stop "the lane arrivals have no line for core_clk"
  }
}

# LIBRARIES AND LAYOUT
# One corner a session, so that no clock's latency mixes two corners.
if {[catch {
  source $::env(SCHEDULE_SETTINGS)
  source $::env(LAYOUT_HOOKS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$level eq "lane"} {
    set libraries [concat $lib_files($report_corner) $macro_lib_files]
    set excluded_masters [list $table_macro]
    set clocks {core_clk lane_clk}
  } else {
    set libraries [concat $lib_files($report_corner) $lib_dir/$bank_macro.lib $lane_lib($report_corner)]
    set excluded_masters [list $bank_macro $lane_macro]
    set clocks {core_clk}
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_def $::env(SCHEDULE_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SCHEDULE_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  # The sign-off's extraction, into a scratch file.
  source $project_dir/flow/openrcx.tcl
  close [file tempfile spef /tmp/lowari_rcx.spef]
  read_spef [openrcx_spef $::env(SCHEDULE_DEF) $spef]
  file delete $spef [file rootname $spef].rcx.log
} message]} {
  stop $message
}
puts "INFO corner: $report_corner, $level layout [file normalize $::env(SCHEDULE_DEF)], constraints $::env(SCHEDULE_SDC)"

# ARRIVALS
# The arrival of a pin is taken midway between its early and late edge,
# as the clock reports and sign-off take it.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    stop "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc mean_arrival {pin clock} {
  lassign [arrival $pin $clock] early late
  expr {($early + $late) / 2.0}
}

# CLOCK PATH PARTS
# The mean arrival at a pin is split along its clock path into the input
# port's driver and wire, clock logic (root muxes and clock gates), tree
# buffers, the lane balance chain's buffers and wires. The parts are kept
# for every pin on the way, so each tree cell is traced once.
set part_names {input logic buffer delay wire}
set cached_parts {}
set cached_stages {}

proc zero_parts {} {
  global part_names
  set parts {}
  foreach name $part_names {
    dict set parts $name 0.0
  }
  return $parts
}

proc add_part {parts name value} {
  dict set parts $name [expr {[dict get $parts $name] + $value}]
  return $parts
}

proc clock_parts {pin clock} {
  global cached_parts cached_stages delay_buffer_pattern
  set name [get_full_name $pin]
  if {[dict exists $cached_parts $clock $name]} {
    return [dict get $cached_parts $clock $name]
  }
  set stages {logic 0 buffer 0 delay 0}
  set here [mean_arrival $pin $clock]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    stop "the clock pin $name has no net"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] != 1} {
      stop "the clock net of $name has no driver"
    }
    set parts [add_part [zero_parts] input $here]
    dict set cached_stages $clock $name $stages
  } elseif {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap found [get_property $input clocks] {get_name $found}]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      stop "the clock cell $cell_name has [llength $inputs] inputs that carry $clock"
    }
    set input [lindex $inputs 0]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_inverter]} {
      stop "the clock path of $name passes the inverter $cell_name"
    }
    if {[string match $delay_buffer_pattern $cell_name]} {
      set kind delay
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } else {
      set kind logic
    }
    set driven [mean_arrival $driver $clock]
    set parts [clock_parts $input $clock]
    set parts [add_part $parts $kind [expr {$driven - [mean_arrival $input $clock]}]]
    set stages [dict get $cached_stages $clock [get_full_name $input]]
    dict incr stages $kind
    dict set cached_stages $clock $name $stages
    set parts [add_part $parts wire [expr {$here - $driven}]]
  } else {
    stop "the clock net of $name has [llength $drivers] drivers"
  }
  set total 0.0
  foreach value [dict values $parts] {
    set total [expr {$total + $value}]
  }
  if {abs($total - $here) > 0.01} {
    stop [format "the parts of the clock path to %s add up to %.3f ps, not its arrival %.3f" $name $total $here]
  }
  dict set cached_parts $clock $name $parts
  return $parts
}

# Cells of each kind on the clock path to a pin already traced.
proc clock_stages {pin clock} {
  global cached_stages
  dict get $cached_stages $clock [get_full_name $pin]
}

proc format_stages {stages} {
  lmap {kind count} $stages {format "%s_stages=%.2f" $kind $count}
}

proc scale_parts {parts factor} {
  dict map {name value} $parts {expr {$value * $factor}}
}

proc sum_parts {first second} {
  dict map {name value} $first {expr {$value + [dict get $second $name]}}
}

proc format_parts {parts} {
  global part_names
  lmap name $part_names {format "%s=%.3f" $name [dict get $parts $name]}
}

# SESSION TABLE
# One record a line, as tab-separated name=value fields.
set table [open $::env(SCHEDULE_OUT).part w]
proc record {kind fields} {
  global table
  puts $table [join [concat $kind $fields] \t]
}
record session [list level=$level corner=$report_corner layout=[file normalize $::env(SCHEDULE_DEF)]]

set scheduled_pins {}
dict for {sink offset} $schedule {
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    stop "the scheduled sink $sink is not one pin of the layout"
  }
  dict set scheduled_pins [get_full_name $pin] [list $sink $offset]
}

# REFERENCES
# Offsets count from the mean arrival at the registers off the schedule,
# as in the clock reports. At the top these are the top's own registers
# and every lane's registers, each placed at its lane pin's arrival plus
# the lane's own mean from the lane's table. The top's own registers are
# also recorded alone, to show how the lanes move the mean between corners.
set references {}
foreach clock $clocks {
  set total 0.0
  set count 0
  set parts [zero_parts]
  dict set parts lane 0.0
  set stages {logic 0 buffer 0 delay 0}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $scheduled_pins $name] || $master in $excluded_masters} {
      continue
    }
    lassign [arrival $pin $clock] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    set parts [sum_parts $parts [dict merge [clock_parts $pin $clock] {lane 0.0}]]
    set stages [sum_parts $stages [clock_stages $pin $clock]]
    incr count
  }
  if {$count == 0} {
    stop "$clock reaches no register"
  }
  if {$level eq "top"} {
    set own_parts [scale_parts $parts [expr {1.0 / $count}]]
    record reference [concat clock=$clock scope=own registers=$count [format mean=%.3f [expr {$total / $count}]] \
      [format_parts $own_parts] [format lane=%.3f [dict get $own_parts lane]] \
      [format_stages [scale_parts $stages [expr {1.0 / $count}]]]]
    lassign [dict get $lane_arrivals $clock] lane_count lane_mean
    set lanes [get_cells -filter "ref_name == $lane_macro"]
    if {[llength $lanes] != 4} {
      stop "the layout holds [llength $lanes] lanes, not 4"
    }
    foreach lane $lanes {
      set pin [get_pins [get_name $lane]/$clock]
      set total [expr {$total + $lane_count * ([mean_arrival $pin $clock] + $lane_mean)}]
      set lane_parts [dict merge [clock_parts $pin $clock] [list lane $lane_mean]]
      set parts [sum_parts $parts [scale_parts $lane_parts $lane_count]]
      set stages [sum_parts $stages [scale_parts [clock_stages $pin $clock] $lane_count]]
      incr count $lane_count
    }
  }
  set mean [expr {$total / $count}]
  set parts [scale_parts $parts [expr {1.0 / $count}]]
  dict set references $clock [list $mean $parts]
  record reference [concat clock=$clock scope=all registers=$count [format mean=%.3f $mean] [format_parts $parts] \
    [format lane=%.3f [dict get $parts lane]] [format_stages [scale_parts $stages [expr {1.0 / $count}]]]]
  puts [format "INFO reference: %s mean arrival %.1f ps over %d registers off the schedule" $clock $mean $count]
}

# WORST PATHS
# The worst path of one kind into or out of a sink, as slack, startpoint
# and endpoint, or none where no path is timed. With skip_scan, a path
# whose endpoint is a scan pin is passed over.
proc worst_path {delay direction pins skip_scan} {
  global scan_pins
  set worst {none - -}
  set ends [find_timing_paths -path_delay $delay $direction $pins -group_path_count 20 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {$skip_scan && [get_name $endpoint] in $scan_pins} {
      continue
    }
    set slack [get_property $end slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list [format %.3f $slack] [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
    }
  }
  return $worst
}

proc path_fields {prefix path} {
  lassign $path slack from to
  list $prefix=$slack ${prefix}_from=$from ${prefix}_to=$to
}

# SCHEDULED SINKS
dict for {name entry} $scheduled_pins {
  lassign $entry sink offset
  set pin [get_pins $name]
  set reaching [lmap found [get_property $pin clocks] {get_name $found}]
  set clock ""
  foreach candidate $clocks {
    if {$candidate in $reaching} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    stop "no clock of the schedule reaches the scheduled sink $name"
  }
  lassign [dict get $references $clock] reference reference_parts
  lassign [arrival $pin $clock] early late
  set measured [expr {($early + $late) / 2.0 - $reference}]
  set error [expr {$measured - $offset}]
  verdict schedule [expr {abs($error) <= $schedule_tolerance}] \
    [format "%s offset %.1f ps against %.1f scheduled, off by %+.1f, tolerance %d" $name $measured $offset $error $schedule_tolerance]

  set cell [get_cells -of_objects $pin]
  set data_inputs [get_pins -of_objects $cell -filter "direction == input"]
  set data_inputs [lmap input $data_inputs {
    if {[get_full_name $input] eq $name} continue
    set input
  }]
  set functional_inputs [lmap input $data_inputs {
    if {[get_name $input] in $scan_pins} continue
    set input
  }]
  set paths {}
  foreach {prefix delay direction pins skip} [list \
      hold_in min -to $data_inputs 0 \
      hold_in_functional min -to $functional_inputs 0 \
      hold_out min -from $pin 0 \
      hold_out_functional min -from $pin 1 \
      setup_in max -to $data_inputs 0 \
      setup_out max -from $pin 0] {
    if {![llength $pins]} {
      set paths [concat $paths [path_fields $prefix {none - -}]]
      continue
    }
    set paths [concat $paths [path_fields $prefix [worst_path $delay $direction $pins $skip]]]
  }
  record sink [concat sink=$sink pin=$name clock=$clock offset=$offset \
    [format early=%.3f $early] [format late=%.3f $late] [format measured=%.3f $measured] \
    [format_parts [clock_parts $pin $clock]] [format_stages [clock_stages $pin $clock]] $paths]
}
close $table
file rename -force $::env(SCHEDULE_OUT).part $::env(SCHEDULE_OUT)

if {$failures} {
  puts "schedule report: $failures sinks off the schedule at $report_corner"
  exit 1
}
puts "schedule report: every scheduled sink measured at $report_corner"

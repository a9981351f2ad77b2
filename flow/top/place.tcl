source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir/place
set report_dir $build_dir/place

read_views
read_db $build_dir/2_pdn.odb
source $build_dir/floorplan/geometry.tcl
read_sdc $func_sdc
source $rc_script
set_dont_use $pnr_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# PLACEMENT REGIONS
# The corner register stands at the inner corner, where the row data come
# down the spine. Its box is filled to about 35% and is 2.25 times as wide
# as tall, because the row data enter its north edge and a square box
# crowded its west edge at global route. Each lane's feed registers stand
# in a box of the channel between the corner and that lane's wr_ pins
# (feed_boxes), which splits the wire to the far lanes between the top's
# own cycle from the corner, the PRBS generators and the decoder, and the
# top's share of the core_clk interface. Every
# other cell of the netlist stays in the rest of the west leg, so the
# other rows of the channel and of the edge strip are left to the repeaters
# and port buffers that the repairs add.
set block [ord::get_db_block]
set corner_pattern {u_pattern.word*}
set corner_cells {}
set leg_cells {}
set corner_area 0.0
foreach lane {0 1 2 3} {
  set feed_cells($lane) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set name [$inst getName]
  if {[regexp {^g_feed\\?\[([0-3])\\?\]\.u_feed\.} $name -> lane]} {
    lappend feed_cells($lane) $inst
    set feed_lane($name) $lane
  } elseif {[string match $corner_pattern $name]} {
    lappend corner_cells $inst
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set corner_area [expr {$corner_area + $area}]
  } else {
    lappend leg_cells $inst
  }
}
if {[llength $corner_cells] == 0} {
  error "place: no cell matches $corner_pattern"
}

# A gate joins a lane's feed cells when its every driver is one, or when
# its every load and at least one driver are, so that the feed's hold muxes
# and the inverters after its registers stand beside them. The select of
# the symbols stays at the corner, since the pattern and PRBS words would
# take twice the wires through the neck of the channel. Synthesis names
# these gates by number alone, so they are found by their nets.
proc feed_lane_of_loads {inst} {
  upvar feed_lane feed_lane
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_name [[$load getInst] getName]
      if {![info exists feed_lane($load_name)]} {
        return ""
      }
      if {$found eq ""} {
        set found $feed_lane($load_name)
      } elseif {$found ne $feed_lane($load_name)} {
        return ""
      }
    }
  }
  return $found
}

proc feed_lane_of_drivers {inst} {
  upvar feed_lane feed_lane
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver_name [[$driver getInst] getName]
      if {![info exists feed_lane($driver_name)]} {
        return ""
      }
      if {$found eq ""} {
        set found $feed_lane($driver_name)
      } elseif {$found ne $feed_lane($driver_name)} {
        return ""
      }
    }
  }
  return $found
}

proc feed_driven {inst lane} {
  upvar feed_lane feed_lane
  if {$lane eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_name [[$driver getInst] getName]
        if {[info exists feed_lane($driver_name)] && $feed_lane($driver_name) eq $lane} {
          return 1
        }
      }
    }
  }
  return 0
}

for {set round 0} {$round < 8} {incr round} {
  set remaining {}
  set joined 0
  foreach inst $leg_cells {
    set lane [feed_lane_of_drivers $inst]
    if {$lane eq "" && [feed_driven $inst [feed_lane_of_loads $inst]]} {
      set lane [feed_lane_of_loads $inst]
    }
    if {$lane eq "" || [[$inst getMaster] isSequential]} {
      lappend remaining $inst
      continue
    }
    lappend feed_cells($lane) $inst
    set feed_lane([$inst getName]) $lane
    incr joined
  }
  set leg_cells $remaining
  if {$joined == 0} break
}

set box_height [expr {sqrt($corner_area / 0.35 / 2.25)}]
set east [expr {$leg_width - $margin}]
set west [expr {$east - 2.25 * $box_height}]
set south [expr {$corner_top - $box_height}]
set corner_box [list $west $south $east $corner_top]
set leg_boxes [list \
  [list $margin $bottom $west [expr {$height - $margin}]] \
  [list $west $corner_top $east [expr {$height - $margin}]] \
  [list $west $bottom $east $south]]

proc make_region {name boxes cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  foreach inst $cells {
    $region addInst $inst
  }
  return $region
}
set corner_region [make_region corner [list $corner_box] $corner_cells]
set leg_region [make_region west_leg $leg_boxes $leg_cells]
puts "corner region [format {%.1f %.1f %.1f %.1f} {*}$corner_box]: [llength $corner_cells] cells, [format %.1f $corner_area] um2"

# Each feed box takes the south rows of the channel, next to the lane pins.
# The north rows stay free for the clock trunks that the tree stage places
# there and for the buffers that later repairs add to the feeds, since the
# legalizer keeps cells of no region out of a region.
set channel_south [expr {$edge_gap + $lane_height}]
set channel_north [expr {$channel_south + $feed_height}]
foreach lane {0 1 2 3} {
  if {[llength $feed_cells($lane)] == 0} {
    error "place: no feed cell of lane $lane"
  }
  lassign [dict get $feed_boxes $lane] feed_west feed_east
  set feed_box($lane) [list $feed_west $channel_south $feed_east $channel_north]
  set feed_region($lane) [make_region feed_$lane [list $feed_box($lane)] $feed_cells($lane)]
  puts "feed region $lane [format {%.1f %.1f %.1f %.1f} {*}$feed_box($lane)]: [llength $feed_cells($lane)] cells"
}

# GLOBAL PLACEMENT
# A first placement with the west pins left free shows where the decoder
# and the other stream logic stand. The pins are then placed again beside
# them, on the stretch of the west edge that the floorplan allows, and the
# placement is made in full.
global_placement -skip_io -density $place_density
place_pins -hor_layers $leg_pin_layer -ver_layers $south_pin_layer \
  -corner_avoidance $margin \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -exclude left:[format %.3f $corner_top]-[format %.3f $height]
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global.odb

# SCAN CHAINS
# The RTL runs each chain from scan_in through the four lanes. The top's own
# segment is stitched on the global placement after lane 3, ahead of the
# repairs, so that they buffer the long wires between the lanes' scan pins
# and the way back from lane 3. The functional netlist then keeps every
# lane pin as the RTL has it.
set scan_record $build_dir/place/scan_chains.txt
set scan_blocks_first 1
source $project_dir/flow/lane/scan_stitch.tcl
write_db $build_dir/3_1_stitched.odb

# REPAIRS
# The top owns 478 ps of the core_clk interface, from the lane feed
# registers to the lane pins, channel and repeaters included. The view of a
# placed lane asks far less at its pins, so the repairs are held to the
# budget by a bound of the flow's own, which is taken back before the
# reports and is no part of the constraints.
set lane_inputs [get_pins u_lane*/wr_* -filter "direction == input"]
set_max_delay $lane_feed_budget -to $lane_inputs
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup
unset_path_exceptions -to $lane_inputs
report_design_area

# SPARE CELLS
# Inserted after the repairs, which leave them alone from here on. Those in
# the west leg join its regions below like every other cell there. The
# spare flops follow after the clock tree, since with them in place the
# tree builder made the gated trees twice as deep and hold repair took four
# times the buffers.
source $project_dir/flow/spares.tcl
set spare_count [insert_spares $project_dir/flow/top/spare_plan.txt {} flop]

# DETAILED PLACEMENT
# The legalizer keeps cells of no region out of the regions, so the cells
# that the repairs added join the region that they stand in. Those in the
# channel and the edge strip stay free.
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
  if {[inside $x $y $corner_box]} {
    $corner_region addInst $inst
    continue
  }
  foreach lane {0 1 2 3} {
    if {[inside $x $y $feed_box($lane)]} {
      $feed_region($lane) addInst $inst
      break
    }
  }
  if {[$inst getRegion] ne "NULL"} continue
  foreach box $leg_boxes {
    if {[inside $x $y $box]} {
      $leg_region addInst $inst
      break
    }
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v

# REPORTS
# Each path is given with its logic levels and the length of its wires,
# taken as the half perimeter of every net on it.
proc net_length {net} {
  set box [$net getTermBBox]
  expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}
}

proc describe_paths {title paths channel} {
  set block [ord::get_db_block]
  puts $channel "== $title"
  foreach path $paths {
    set levels 0
    set length 0.0
    set last_instance ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set instance [get_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output" && $instance eq $last_instance} {
        incr levels
      }
      set last_instance $instance
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set length [expr {$length + [net_length [$iterm getNet]]}]
      }
    }
    puts $channel [format "%-48s -> %-48s arrival %6.1f ps  slack %6.1f ps  levels %2d  wire %6.1f um" \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] \
      [get_property $path arrival] [get_property $path slack] $levels $length]
  }
}

set cells 0
set slvt_cells 0
set cell_area 0.0
set leg_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell || [is_spare $inst]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[lindex [$inst getLocation] 0] < [ord::microns_to_dbu [expr {$leg_width - $margin}]]} {
    set leg_area [expr {$leg_area + $area}]
  }
}

set summary [open $report_dir/timing.txt w]
puts $summary "cells $cells"
puts $summary "spare_cells $spare_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "west_leg_cell_area_um2 [format %.1f $leg_area]"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
foreach corner [string tolower $corners] {
  puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]"
}
describe_paths "worst setup paths at SS" \
  [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -sort_by_slack] $summary
describe_paths "bank read to the row registers" \
  [find_timing_paths -path_delay max -scenes ss -through [get_pins *u_sram.u_macro/rd_out*] -group_path_count 5 -sort_by_slack] $summary
describe_paths "bank mux to the corner register" \
  [find_timing_paths -path_delay max -scenes ss -to [get_pins u_pattern.word*/D] -group_path_count 5 -sort_by_slack] $summary
describe_paths "lane feed to lane 3" \
  [find_timing_paths -path_delay max -scenes ss -to [get_pins u_lane3/wr_*] -group_path_count 5 -sort_by_slack] $summary
close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $report_dir/setup_ss.txt
report_checks -path_delay max -scenes ss -to [get_pins u_lane3/wr_*] -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $report_dir/lane3_ss.txt
report_checks -path_delay max -scenes ss -to [get_pins u_pattern.word*/D] -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $report_dir/corner_register_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

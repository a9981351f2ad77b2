source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir $build_dir/cts
file mkdir $out_dir
set_thread_count $threads

# DESIGN
# Setup is repaired at SS and hold at SS and FF in one session.
read_views
read_db $build_dir/3_place.odb
source $build_dir/floorplan/geometry.tcl
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $pnr_dont_use

# The platform prices clock wires at 51 ohm/um, while the tree's own wires
# run on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leg_region [$block findRegion west_leg]

proc clock_buffer {name master x y} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc pin_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# LANE TRUNKS
# The tree builder leaves the long wires to the lanes unbuffered, so each
# clock that enters the lanes' north edge gets a trunk of its own along the
# channel. It is an H, so that every lane pin sits at the same depth and
# wire length: repeaters run from a root buffer beside the source to the
# middle of the row, which feeds one buffer between lanes 0 and 1 and one
# between lanes 2 and 3. Every trunk cell is kept as built.
set trunk_spacing 100.0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_macro} {
    lappend lanes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]

proc lane_trunk {source_net lane_pin root_x root_y trunk_y region} {
  global block lanes trunk_spacing
  set net [$block findNet $source_net]
  set pins {}
  set pin_x {}
  foreach lane $lanes {
    set iterm [$lane findITerm $lane_pin]
    $iterm disconnect
    lappend pins $iterm
    lappend pin_x [lindex [pin_center $iterm] 0]
  }
  set center_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
  set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
  set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]

  # Each net is named after the cell it feeds, so that no net shares its
  # name with a cell in the netlist.
  set root [clock_buffer ${source_net}_trunk_root BUFx16f_ASAP7_75t_SL $root_x $root_y]
  [$root findITerm A] connect $net
  if {$region ne ""} {
    $region addInst $root
  }
  set cells [list $root]
  set length [expr {abs($center_x - $root_x) + abs($trunk_y - $root_y)}]
  set segments [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set driver $root
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$root_x + ($center_x - $root_x) * $index / $segments}]
    set repeater [clock_buffer ${source_net}_trunk_$index BUFx16f_ASAP7_75t_SL $x $trunk_y]
    clock_net ${source_net}_trunk_to_$index $driver [list [$repeater findITerm A]]
    lappend cells $repeater
    set driver $repeater
  }
  set center [clock_buffer ${source_net}_trunk_center BUFx24_ASAP7_75t_SL $center_x $trunk_y]
  set west [clock_buffer ${source_net}_trunk_west BUFx16f_ASAP7_75t_SL $west_x $trunk_y]
  set east [clock_buffer ${source_net}_trunk_east BUFx16f_ASAP7_75t_SL $east_x $trunk_y]
  clock_net ${source_net}_trunk_to_center $driver [list [$center findITerm A]]
  clock_net ${source_net}_trunk_halves $center [list [$west findITerm A] [$east findITerm A]]
  clock_net ${source_net}_trunk_west_lanes $west [lrange $pins 0 1]
  clock_net ${source_net}_trunk_east_lanes $east [lrange $pins 2 3]
  lappend cells $center $west $east
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  puts "cts: trunk of $source_net with [llength $cells] buffers, [format %.0f $length] um to the middle of the lanes"
}

# core_clk enters on the notch edge beside the channel. scan_clk enters on
# the west edge, so its root stands in the west leg.
set lane_top [expr {$margin + $lane_height}]
set channel_top [expr {$south_height - $margin}]
lassign [pin_center [lindex [[$block findBTerm core_clk] getBPins] 0]] core_x core_y
lane_trunk core_clk core_clk $core_x [expr {$channel_top - 2.0}] [expr {$channel_top - 2.5}] ""
lassign [pin_center [lindex [[$block findBTerm scan_clk] getBPins] 0]] scan_x scan_y
lane_trunk scan_clk scan_clk [expr {$scan_x + 3.0}] $scan_y [expr {$lane_top + 2.5}] $leg_region

# LANE CLOCKS
# Each lane_clkN runs 2 um from its port to its lane. A buffer beside the
# lane pin gives it a tree of its own.
foreach lane $lanes {
  set iterm [$lane findITerm lane_clk]
  lassign [pin_center $iterm] x y
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins [$lane getName]/lane_clk] \
    -location [list $x [expr {$y - 1.2}]] -buffer_name [$lane getName]_lane_clock -net_name [$lane getName]_lane_clock]
  set_dont_touch $buffer
}

# PATTERN BANKS
# The tree builder puts macro clock pins on leaves of their own and places
# those leaves far from the pins. Each bank gets its own clock buffer beside
# its clock pin instead, which the tree then reaches as one of its sinks.
set bank_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} continue
  set iterm [$inst findITerm clk]
  lassign [pin_center $iterm] x y
  set inward [expr {[$inst getOrient] eq "MY" ? 2.0 : -3.0}]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$x + $inward}] [expr {$y - 1.0}]] -buffer_name ${name}_clock -net_name ${name}_clock]
  set_dont_touch $buffer
  $leg_region addInst [$block findInst [get_name $buffer]]
  lappend bank_buffers [get_name $buffer]
}
detailed_placement
check_placement

# SKEW SCHEDULE
# Each scheduled sink gets its offset as a pin latency, relative to the
# rest of its tree.
set schedule_file $project_dir/flow/top/skew_schedule.csv
set source [open $schedule_file]
gets $source
set scheduled 0
set scheduled_pins {}
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] sink offset
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    error "cts: the scheduled sink $sink is not one clock pin of the design"
  }
  set_clock_latency $offset $pin
  lappend scheduled_pins $pin
  set scheduled_offset([get_full_name $pin]) $offset
  incr scheduled
}
close $source
puts "cts: $scheduled sinks on the schedule"

# CLOCK TREES
# The gated nets are built first. Given alone, the register tree then
# counts each clock gate and its tree as a delay ahead of the registers
# behind it, and balances them. The register tree starts at the root clock
# mux, which is kept whole, and reaches the core_clk trunk's root with it.
# The builder's default gives double spacing to every net into a block
# where blocks cover much of the core, which takes in the lane trunks. The
# estimates price those as single-spaced and so came about 40 ps slower
# than extraction on the trunk, so the rule is kept to the upper half of
# the builder's own tree.
set clock_buffers {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend gated_nets [get_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
set root_net [get_name [get_nets -of_objects [get_pins u_clock_mux.u_mux/Y]]]
build_clock_trees $clock_buffers -clk_nets $gated_nets
# The builder's own bound is a tenth of the period, 89 ps at 0.888 ns,
# which would leave the lanes' spread no room under the 100 ps of the
# core_clk skew limit, so the register tree is held to 30 ps.
build_clock_trees $clock_buffers -clk_nets [list $root_net core_clk] -apply_ndr half -max_skew 30
report_cts -out_file $out_dir/cts.txt

# The tree builder takes back only the latencies of pins on the nets that
# it was given, and the banks stand behind their own buffers, so what is
# left of the schedule is removed here.
unset_clock_latency $scheduled_pins

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# LANE BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]
set top_pins [top_core_pins $schedule_file]
global_route
estimate_parasitics -global_routing
set gap [lane_gap ss $top_pins $lanes]
puts [format "cts: the lanes' registers come %.1f ps after the top's" $gap]
set step Inf
while {$gap > $step / 2 || ([delay_buffers] == 0 && $gap > 0)} {
  if {[delay_buffers] == 12} {
    error "cts: 12 buffers left the lanes [format %.1f $gap] ps after the top"
  }
  add_delay_buffer [delay_buffers]
  global_route
  estimate_parasitics -global_routing
  set previous $gap
  set gap [lane_gap ss $top_pins $lanes]
  set step [expr {$previous - $gap}]
  puts [format "cts: %d buffers ahead of the root clock mux, gap %.1f ps" [delay_buffers] $gap]
}

# BANK OFFSETS
# The tree balances each bank's own buffer with the registers, so a bank
# pin comes out only a buffer's delay early, about 35 ps against the 50 ps
# of its schedule. Each bank buffer is therefore fed from higher in the
# tree: from the net ahead of the leaf buffer that reached it, and one
# level higher again while the bank, timed on the global routes, still
# comes more than 2 ps after its schedule. One level was not always enough:
# in trial rcx-1 the builder had hung two leaf levels on one net, and four
# banks fed one level up came 11 to 17 ps after their schedule, beyond
# what the route stage's sizing of the bank buffer can take back.
set bank_report [open $out_dir/bank_feeds.txt w]
puts $bank_report "bank scheduled_ps level net offset_ps"
foreach name $bank_buffers {
  set buffer_inst [$block findInst $name]
  set input [$buffer_inst findITerm A]
  set bank_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  set target $scheduled_offset([get_full_name $bank_pin])
  set driver [[net_driver [$input getNet]] getInst]
  for {set level 1} {$level <= 3} {incr level} {
    set upper [[$driver findITerm A] getNet]
    unset_dont_touch [get_cells $name]
    $input disconnect
    $input connect $upper
    set_dont_touch [get_cells $name]
    global_route
    estimate_parasitics -global_routing
    set measured [expr {[mean_arrival $bank_pin ss] - [core_reference ss $top_pins $lanes]}]
    puts $bank_report [format "%s %s %d %s %.1f" [get_full_name $bank_pin] $target $level [$upper getName] $measured]
    puts [format "cts: %s fed from %s, %d levels above its own, at %.1f ps against %s" $name [$upper getName] $level $measured $target]
    set driver [[net_driver $upper] getInst]
    if {$measured <= $target + 2.0 || [[$driver getMaster] getName] ni $clock_buffers} {
      break
    }
  }
}
close $bank_report

# SPARE FLOPS
# Each joins its group's region and tie net, and so stays off every tree.
source $project_dir/flow/spares.tcl
insert_spares $project_dir/flow/top/spare_plan.txt flop
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The setup margin leaves room for routed wires. The hold margin covers
# the gap between placement estimates and extraction.
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach corner $corners {
  set scene [string tolower $corner]
  report_clock_latency -scenes $scene -digits 1 > $out_dir/latency_$scene.txt
}
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_ff.txt
report_checks -path_delay min -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -scene ss]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -scene ss]]
puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -scene ss]]
puts $summary [format "hold_wns_ff_ps %.1f" [worst_slack -min -scene ff]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "hold_buffers %d" $holds]
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
close $summary

write_db $out_dir/$design_top.odb

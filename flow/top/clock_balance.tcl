# LANE BALANCE
# The lanes' registers lie behind the core_clk trunk and the lanes' own
# trees, which the tree builder does not count, so the top's tree is held
# back by a chain of buffers in front of the root clock mux until the mean
# arrival at the top's registers meets the lanes'. The clock tree stage
# sizes the chain on global routes. The trunk's long M6 wires extract about
# a quarter lighter than any estimate prices them, so the routing stage
# trims the chain again on extracted wires.

proc lane_core_mean {} {
  global lane_lef lane_macro
  set source [open [file dirname $lane_lef]/${lane_macro}_clocks_ss.txt]
  set mean ""
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} {
      set mean [lindex $line 3]
    }
  }
  close $source
  if {$mean eq ""} {
    error "clock_balance: the lane's table of arrivals has no core_clk line"
  }
  return $mean
}

proc top_core_pins {schedule_file} {
  global lane_macro bank_macro
  set scheduled {}
  set source [open $schedule_file]
  gets $source
  while {[gets $source line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend scheduled [lindex [split $line ,] 0]
    }
  }
  close $source
  set pins {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni [list $lane_macro $bank_macro] && [get_full_name $pin] ni $scheduled} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock_balance: core_clk reaches no register of the top"
  }
  return $pins
}

proc mean_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_balance: no rising arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean arrival at the lanes' registers less that at the top's, in ps.
proc lane_gap {scene top_pins lanes} {
  set total 0.0
  foreach pin $top_pins {
    set total [expr {$total + [mean_arrival $pin $scene]}]
  }
  set top_mean [expr {$total / [llength $top_pins]}]
  set lane_mean [lane_core_mean]
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [mean_arrival [get_pins [$lane getName]/core_clk] $scene] + $lane_mean}]
  }
  expr {$total / [llength $lanes] - $top_mean}
}

# The chain runs from the core_clk net to the mux, and a new buffer goes
# in next to the mux.
proc add_delay_buffer {index} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux.u_mux]
  set box [[$mux findITerm B1] getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}]
  set y [ord::dbu_to_microns [$box yMin]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_clock_mux.u_mux/B1] \
    -location [list $x $y] -buffer_name core_clk_delay_$index -net_name core_clk_delay_$index]
  set_dont_touch $buffer
  set region [$mux getRegion]
  if {$region ne "NULL"} {
    $region addInst [$block findInst [get_name $buffer]]
  }
}

proc remove_delay_buffer {} {
  set block [ord::get_db_block]
  set mux_pin [[$block findInst u_clock_mux.u_mux] findITerm B1]
  set net [$mux_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match core_clk_delay_* [[$driver getInst] getName]]} {
    error "clock_balance: no delay buffer stands in front of the root clock mux"
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  unset_dont_touch [get_cells [$buffer getName]]
  $mux_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $mux_pin connect $input
}

proc delay_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_delay_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Delay of the chain's buffer next to the mux, wire included, or nothing
# when the chain is empty.
proc delay_step {scene} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_clock_mux.u_mux] findITerm B1] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match core_clk_delay_* [[$driver getInst] getName]]} {
    return ""
  }
  set input [get_pins [[$driver getInst] getName]/A]
  expr {[mean_arrival [get_pins u_clock_mux.u_mux/B1] $scene] - [mean_arrival $input $scene]}
}

# Mean arrival at every core_clk register off the schedule, in ps: the
# top's own and each lane's, placed at its lane pin's arrival plus the
# lane's own mean from its table of arrivals.
proc core_reference {scene top_pins lanes} {
  global lane_lef lane_macro
  set source [open [file dirname $lane_lef]/${lane_macro}_clocks_ss.txt]
  set lane_count ""
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} {
      set lane_count [lindex $line 1]
    }
  }
  close $source
  if {$lane_count eq ""} {
    error "clock_balance: the lane's table of arrivals has no core_clk line"
  }
  set lane_mean [lane_core_mean]
  set total 0.0
  foreach pin $top_pins {
    set total [expr {$total + [mean_arrival $pin $scene]}]
  }
  foreach lane $lanes {
    set arrival [mean_arrival [get_pins [$lane getName]/core_clk] $scene]
    set total [expr {$total + $lane_count * ($arrival + $lane_mean)}]
  }
  expr {$total / ([llength $top_pins] + $lane_count * [llength $lanes])}
}

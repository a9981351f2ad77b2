source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir/pdn
set report_dir $build_dir/pdn

read_views
read_db $build_dir/1_floorplan.odb
source $build_dir/floorplan/geometry.tcl

# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^${ground_net}$" -ground
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STANDARD CELLS AND TOP STRAPS
# Rails and the M5 and M6 straps follow the lane's grid, so both levels see
# the same cell supply. The M6 offset puts one pair into the edge strip
# under the lanes. M7 joins M6 to the M8 and M9 straps, which cover the
# whole L and take the bumps. The M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry nothing else, so their straps stand at the layers' 2 um
# maximum width, with an M8 pair every 6.25 um, to spread each bump's
# current under the lanes and across the west leg.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.45

# M9 pairs stand on a 10 um pitch with VDD at 7.5 um and VSS at 2.5 um past
# each multiple of 10, so each bump's pad covers two straps of its own net.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset [expr {7.5 - $margin}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 and V8 arrays put cuts closer than the deck allows, so the
# cut pitch is set by hand on those two connections.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PATTERN BANKS
# The banks have their supply on M4 across their width, which the top's M5
# straps cross.
define_pdn_grid -name banks -macro -cells $bank_macro -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

# LANES
# The lanes have their supply pins on M6 and route nothing above it, so the
# top's M7 straps drop straight onto them. Over a lane they stand every
# 5.376 um (two of the lane's M6 pitches) instead of the core's 10.8 um,
# because a 0.288 um M6 pin strap drops 1.3 ohm per um. One pair stands on
# the lane's vertical centre line, where the IR analysis draws the lane's
# current from each pin strap.
define_pdn_grid -name lanes -macro -cells $lane_macro -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.256 -pitch 5.376 -offset 4.368
add_pdn_connect -grid lanes -layers [list $lane_supply_layer M7] -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# BUMPS
# Flip-chip bumps stand on a 50 um pitch for each rail. The rails alternate
# by row, 25 um apart, with VSS rows at 12.5 and 62.5 um across the south
# leg and VDD between them, and their columns stand 5 um apart. The lanes
# sit at a 143.424 um pitch, so columns at 22.5 and 27.5 um past each
# multiple of 50 put a column of each rail within 15 um of every lane's
# centre line. A VDD column at 2.5 um past a multiple of 10 covers two VDD
# M9 straps, and a VSS column at 7.5 two VSS straps. A bump is kept where
# its 16 um pad lies inside the L, and it feeds the grid where its pad
# covers the M9 straps of its own net, at points 1.6 um apart along the
# whole covered length of each strap.
set half [expr {$bump_size / 2}]
proc inside_die {x y half} {
  global width height leg_width south_height
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} {
    return 0
  }
  expr {$x + $half <= $leg_width || $y + $half <= $south_height}
}

set block [ord::get_db_block]
set sources [open $report_dir/bump_sources.txt w]
foreach net [list $power_net $ground_net] x_offset {22.5 27.5} y_offset {37.5 12.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set bumps 0
  for {set y $y_offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $x_offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      if {![inside_die $x $y $half]} continue
      incr bumps
      foreach strap $straps {
        if {abs($strap - $x) > $half - 0.8} continue
        for {set dy [expr {0.8 - $half}]} {$dy < $half} {set dy [expr {$dy + 1.6}]} {
          puts $sources [format "%s M9 %.3f %.3f" $net $strap [expr {$y + $dy}]]
        }
      }
    }
  }
  puts "bumps on $net: $bumps"
}
close $sources

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def

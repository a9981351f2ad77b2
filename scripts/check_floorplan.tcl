# Run in the layout tool: make check-floorplan.
# FLOORPLAN_DEF names the placed lane and FLOORPLAN_SETTINGS its settings.
# Each rule prints PASS or FAIL with its figures, and any FAIL, or an input
# that can't be read, ends the run with exit code 1.

set failures 0

proc verdict {rule passed detail} {
  global failures
  if {$passed} {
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

# INPUTS
foreach name {FLOORPLAN_DEF FLOORPLAN_SETTINGS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
if {[catch {
  source $::env(FLOORPLAN_SETTINGS)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(FLOORPLAN_DEF)
} message]} {
  stop $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(FLOORPLAN_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set column_width [expr {($core_ux - $core_lx) / 8.0}]
set tolerance 0.001

# PLACEMENT
set unplaced {}
set outside {}
set cell_area 0.0
set spare_cells 0
set table_area 0.0
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$master getName] eq $table_macro} {
    lappend tables $inst
    set table_area [expr {$table_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_cells
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict placement [expr {![llength $unplaced] && ![llength $outside]}] \
  "[llength $unplaced] instances unplaced, [llength $outside] outside the core [lrange [concat $unplaced $outside] 0 2]"

# UTILIZATION
# Standard cells, taps and tables over the core, held to the target that
# sized the outline. The figure over the whole outline is given too. Spare
# cells and their ties are ECO capacity and stay out of the figure, as the
# specification counts it.
set utilization [expr {($cell_area + $table_area) / $core_area}]
set outline_utilization [expr {($cell_area + $table_area) / ($die_width * $die_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of the core, %.2f%% of the outline, target %.0f%% within %.0f points, %d spare cells left out" \
    [expr {100 * $utilization}] [expr {100 * $outline_utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] $spare_cells]

# TABLES
# Eight tables, all R0 so that their pins face west into their own
# column, in one row across the middle, table p inside column p.
set faults {}
set row_y {}
foreach inst $tables {
  set name [$inst getName]
  if {![regexp {\\?\[([0-7])\\?\]} $name -> position]} {
    lappend faults "$name has no symbol position"
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "$name is [$inst getOrient]"
  }
  set box [$inst getBBox]
  set column_lx [expr {$core_lx + $position * $column_width}]
  set column_ux [expr {$column_lx + $column_width}]
  if {[microns [$box xMin]] < $column_lx - $tolerance || [microns [$box xMax]] > $column_ux + $tolerance} {
    lappend faults "$name lies outside column $position"
  }
  lappend row_y [microns [$box yMin]]
  set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  if {abs($middle - ($core_ly + $core_uy) / 2.0) > $table_grid} {
    lappend faults "$name is not across the middle"
  }
}
if {[llength $tables] != 8} {
  lappend faults "[llength $tables] tables instead of 8"
}
if {[llength [lsort -unique -real $row_y]] > 1} {
  lappend faults "the tables are not in one row"
}
verdict macro_orientation [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 2]"

# KEEP-OUTS
# No standard cell inside a table's halo.
set intruders {}
foreach inst $tables {
  set box [$inst getBBox]
  set halo [expr {round($table_halo * $dbu)}]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
      lappend intruders [$other getName]
    }
  }
}
verdict keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $table_halo um of a table [lrange $intruders 0 2]"

# PINS
# Signal pins on their edge and layer: core_clk and lane_clk at the middle
# of the north and south edges, the write, status and scan pins on the
# north edge, each position's ser_data bits under its own column, position
# 0 at the west. Supply pins on their own layer.
set faults {}
set layer_faults {}
set die_middle [expr {$die_width / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend layer_faults "$name on $layer"
    }
    continue
  }
  if {$layer ne $pin_layer} {
    lappend layer_faults "$name on $layer"
  }
  set edge other
  if {abs($y - $die_height) < 0.5} {
    set edge north
  } elseif {$y < 0.5} {
    set edge south
  }
  if {[regexp {^ser_data\[([0-9]+)\]$} $name -> bit]} {
    set column_lx [expr {$core_lx + ($bit / 10) * $column_width}]
    if {$edge ne "south" || $x < $column_lx || $x > $column_lx + $column_width} {
      lappend faults "$name is not under column [expr {$bit / 10}] on the south edge"
    }
  } elseif {$name in {lane_clk lane_rst_n}} {
    if {$edge ne "south" || abs($x - $die_middle) > 4 * $pin_pitch} {
      lappend faults "$name is not at the middle of the south edge"
    }
  } elseif {$name eq "core_clk"} {
    if {$edge ne "north" || abs($x - $die_middle) > $pin_pitch} {
      lappend faults "$name is not at the middle of the north edge"
    }
  } elseif {$edge ne "north"} {
    lappend faults "$name is not on the north edge"
  }
}
verdict pin_side [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 2]"

# ROUTING LAYERS
# Pins on the layers that the settings give, and no supply wire above the
# top routing layer. Signal wires are held to it by the sign-off.
set top_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {![llength $layer_faults]}] "[llength $layer_faults] faults [lrange $layer_faults 0 2]"

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
exit 0

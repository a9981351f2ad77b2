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

proc info_line {rule detail} {
  puts "INFO $rule: $detail"
}

proc stop {message} {
  puts "FAIL inputs: $message"
  exit 1
}

# TARGETS
# Utilization targets and their tolerance in percentage points, the lane gap
# (4.0 um snapped up to the 0.432 um lane grid) and its ceiling, the channel
# above the lanes, and the top's height, all in um.
set lane_utilization_target 54.0
set top_utilization_target 50.0
set utilization_tolerance 2.0
set lane_gap_target 4.32
set lane_gap_limit 12.0
set channel_target 8.1
set top_height_target 255.0
set lane_count 4
set table_count 8
set bank_count 8
set lane_master edc_lane
set table_master fakeram7_64x21
set bank_master fakeram_256x64
set tap_pattern {TAPCELL_ASAP7_75t_*}
set fill_patterns {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# INPUTS
foreach name {OUTLINE_LEVEL OUTLINE_STAGE OUTLINE_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(OUTLINE_LEVEL)
set stage $::env(OUTLINE_STAGE)
if {$level ni {lane top}} {
  stop "OUTLINE_LEVEL is $level, not lane or top"
}
if {$stage ni {floorplan final}} {
  stop "OUTLINE_STAGE is $stage, not floorplan or final"
}
if {![file isfile $::env(OUTLINE_DB)]} {
  stop "no database at $::env(OUTLINE_DB)"
}
if {[catch {read_db $::env(OUTLINE_DB)} message]} {
  stop "$::env(OUTLINE_DB) cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(OUTLINE_DB)"
}
set expected_top [dict get {lane edc_lane top lowari_edc} $level]
if {[$block getName] ne $expected_top} {
  stop "$::env(OUTLINE_DB) holds [$block getName], not $expected_top"
}
set dbu [$block getDbUnitsPerMicron]
puts "INFO database: $::env(OUTLINE_DB) ($level, $stage)"

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc area_um2 {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

proc master_area {master} {
  area_um2 [$master getWidth] [$master getHeight]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# OUTLINE
# The die polygon is read as a list of corners without the closing point.
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  if {[llength $corners] == 0 || $point ne [lindex $corners end]} {
    lappend corners $point
  }
}
if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set bottom [expr {[$core yMin] - [$die yMin]}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "no rows in $::env(OUTLINE_DB)"
}
set row_height [[[lindex $rows 0] getSite] getHeight]

# INSTANCES
set lanes {}
set tables {}
set banks {}
set other_blocks {}
set cell_area 0.0
set fill_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $lane_master || [regexp {^u_lane\d+$} [$inst getName]]} {
    lappend lanes $inst
  } elseif {$name eq $table_master} {
    lappend tables $inst
  } elseif {$name eq $bank_master} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    lappend other_blocks $inst
  } elseif {[matches_any $name $fill_patterns]} {
    set fill_area [expr {$fill_area + [master_area $master]}]
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $other_blocks]} {
  stop "unexpected macros: [lmap inst [lrange $other_blocks 0 4] {$inst getName}]"
}
if {$fill_count > 0} {
  info_line $level/fill "$fill_count fill and decap cells ([format %.1f $fill_area] um2) left out of every area below"
}

# LANE LEVEL
if {$level eq "lane"} {
  if {[llength $tables] != $table_count || [llength $lanes] || [llength $banks]} {
    stop "unexpected database: [llength $tables] tables, [llength $lanes] lanes and [llength $banks] banks"
  }
  set table_area 0.0
  foreach inst $tables {
    set table_area [expr {$table_area + [master_area [$inst getMaster]]}]
  }
  set core_area [area_um2 [$core dx] [$core dy]]

  info_line lane/die "[um $die_width] x [um $die_height] um, [format %.1f [area_um2 $die_width $die_height]] um2, first estimate 126 x 66 um"
  verdict lane/die_shape [expr {[llength $corners] == 4 && [$die xMin] == 0 && [$die yMin] == 0}] \
    "[llength $corners] corners, origin [um [$die xMin]] [um [$die yMin]]"
  info_line lane/core "[um [$core dx]] x [um [$core dy]] um, [format %.1f $core_area] um2, [um $margin] um inside the die"

  # The floorplan summary's figure: standard cells with their taps, and the
  # tables, over the core. Fill and decap cells are left out after routing.
  set utilization [expr {100.0 * ($cell_area + $table_area) / $core_area}]
  set cells_only [expr {100.0 * $cell_area / ($core_area - $table_area)}]
  set detail "[format %.2f $utilization]% (standard cells with taps, [format %.1f $cell_area] um2, and the $table_count tables, [format %.1f $table_area] um2, over the core area, as the floorplan summary computes it)"
  if {$stage eq "floorplan"} {
    verdict lane/utilization_floorplan \
      [expr {abs($utilization - $lane_utilization_target) <= $utilization_tolerance}] \
      "$detail, target $lane_utilization_target +- $utilization_tolerance"
  } else {
    info_line lane/utilization_final "$detail, judged only at the floorplan"
  }
  info_line lane/utilization_${stage}_cells "[format %.2f $cells_only]% (standard cells over the core area less the tables), for comparison only"

  if {[info exists ::env(OUTLINE_FIGURES)] && $::env(OUTLINE_FIGURES) ne ""} {
    set figures [open $::env(OUTLINE_FIGURES) w]
    puts $figures "die_width_dbu $die_width"
    puts $figures "die_height_dbu $die_height"
    puts $figures "dbu $dbu"
    close $figures
  }
}

# TOP LEVEL
if {$level eq "top"} {
  if {[llength $lanes] != $lane_count || [llength $banks] != $bank_count || [llength $tables]} {
    stop "unexpected database: [llength $lanes] lanes, [llength $banks] banks and [llength $tables] tables"
  }

  # The L: die corners from the origin, up the west edge, across the notch
  # and back along the south edge. A rectangular die fails here.
  set shape_ok 0
  if {[llength $corners] == 6} {
    set leg_width 0
    set south_height 0
    foreach point $corners {
      lassign $point x y
      if {$x > 0 && $x < $die_width && $y == $die_height} {
        set leg_width $x
      }
      if {$y > 0 && $y < $die_height && $x == $die_width} {
        set south_height $y
      }
    }
    set expected [lsort [list [list 0 0] [list 0 $die_height] [list $leg_width $die_height] \
      [list $leg_width $south_height] [list $die_width $south_height] [list $die_width 0]]]
    set shape_ok [expr {$leg_width > 0 && $south_height > 0 && [$die xMin] == 0 && [$die yMin] == 0 && [lsort $corners] eq $expected}]
  }
  verdict top/die_shape $shape_ok "corners [join $corners {, }]"
  if {!$shape_ok} {
    puts "FAIL inputs: the die is not an L with its notch in the northeast, so nothing more is measured"
    exit 1
  }
  set notch_width [expr {$die_width - $leg_width}]
  set notch_height [expr {$die_height - $south_height}]
  set die_area [expr {[area_um2 $die_width $die_height] - [area_um2 $notch_width $notch_height]}]
  info_line top/die "[um $die_width] x [um $die_height] um over all, [format %.1f $die_area] um2 inside the L"
  info_line top/legs "west leg [um $leg_width] um wide (about 60 um planned), south leg [um $south_height] um tall, notch [um $notch_width] x [um $notch_height] um"
  verdict top/die_height [expr {abs($die_height - $top_height_target * $dbu) <= $row_height}] \
    "[um $die_height] um, target $top_height_target um within a row ([um $row_height] um)"

  # UTILIZATION OF THE WEST LEG
  # As the floorplan computes it: every standard cell, and the taps that
  # stand in the leg, with the banks, over the leg's core. The leg's core is
  # the margin inside its west, east and north edges and the strip margin
  # above the south edge.
  set leg_area [area_um2 [expr {$leg_width - 2 * $margin}] [expr {$die_height - $margin - $bottom}]]
  set leg_cells 0.0
  set outside_cells 0.0
  set bank_area 0.0
  foreach inst $banks {
    set bank_area [expr {$bank_area + [master_area [$inst getMaster]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $fill_patterns]} continue
    set x [lindex [$inst getLocation] 0]
    set placed [expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}]
    if {[string match $tap_pattern [$master getName]] && $x >= $leg_width - $margin} continue
    set leg_cells [expr {$leg_cells + [master_area $master]}]
    if {$placed && $x >= $leg_width - $margin} {
      set outside_cells [expr {$outside_cells + [master_area $master]}]
    }
  }
  set utilization [expr {100.0 * ($leg_cells + $bank_area) / $leg_area}]
  set detail "[format %.2f $utilization]% (the standard cells, of the taps only those in the leg, [format %.1f $leg_cells] um2, and the $bank_count banks, [format %.1f $bank_area] um2, over the west leg's core, [format %.1f $leg_area] um2, as the floorplan computes it)"
  if {$stage eq "floorplan"} {
    verdict top/utilization_floorplan \
      [expr {abs($utilization - $top_utilization_target) <= $utilization_tolerance}] \
      "$detail, target $top_utilization_target +- $utilization_tolerance"
  } else {
    info_line top/utilization_final "$detail, judged only at the floorplan"
    info_line top/cells_outside_leg "[format %.1f $outside_cells] um2 of those standard cells stand east of the leg's core (channel, lane gaps and edge strip)"
  }
}

# LANE PLACEMENTS
if {$level eq "top" && $stage eq "final"} {
  if {![info exists ::env(OUTLINE_LANE_FIGURES)] || ![file isfile $::env(OUTLINE_LANE_FIGURES)]} {
    stop "no figures of the lane's final database (OUTLINE_LANE_FIGURES)"
  }
  set figures [open $::env(OUTLINE_LANE_FIGURES)]
  set lane_figures [dict create]
  foreach line [split [read $figures] \n] {
    if {[llength $line] == 2} {
      dict set lane_figures {*}$line
    }
  }
  close $figures
  foreach key {die_width_dbu die_height_dbu dbu} {
    if {![dict exists $lane_figures $key]} {
      stop "$::env(OUTLINE_LANE_FIGURES) has no $key"
    }
  }
  if {[dict get $lane_figures dbu] != $dbu} {
    stop "the lane's database has [dict get $lane_figures dbu] units per um, the top's $dbu"
  }

  # Lanes by their index, which must rise from west to east.
  set indexed {}
  foreach inst $lanes {
    if {![regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
      stop "lane instance [$inst getName] has no index"
    }
    lappend indexed [list $index $inst]
  }
  set indexed [lsort -integer -index 0 $indexed]
  set lanes [lmap pair $indexed {lindex $pair 1}]
  set names [lmap inst $lanes {$inst getName}]
  set by_x [lmap inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes] {$inst getName}]
  verdict top/lane_order [expr {$names eq $by_x && [lindex $indexed 0 0] == 0 && [lindex $indexed end 0] == $lane_count - 1}] \
    "west to east: [join $by_x {, }]"

  set masters [lsort -unique [lmap inst $lanes {[$inst getMaster] getName}]]
  set master [[lindex $lanes 0] getMaster]
  verdict top/lane_masters [expr {$masters eq [list $lane_master]}] "masters: [join $masters {, }]"
  set lane_width [$master getWidth]
  set lane_height [$master getHeight]
  verdict top/lane_master_size [expr {$lane_width == [dict get $lane_figures die_width_dbu] && $lane_height == [dict get $lane_figures die_height_dbu]}] \
    "master [um $lane_width] x [um $lane_height] um, lane die [um [dict get $lane_figures die_width_dbu]] x [um [dict get $lane_figures die_height_dbu]] um"

  set orients [lsort -unique [lmap inst $lanes {$inst getOrient}]]
  verdict top/lane_orientation [expr {$orients eq {R0}}] "[join [lmap inst $lanes {$inst getOrient}] {, }], serializer pins facing the south edge"
  set statuses [lmap inst $lanes {$inst getPlacementStatus}]
  set fixed 1
  foreach status $statuses {
    if {$status ni {FIRM LOCKED COVER}} {
      set fixed 0
    }
  }
  verdict top/lane_fixed $fixed [join $statuses {, }]

  # Row, pitch and gaps measured on the instance boxes.
  set boxes [lmap inst $lanes {$inst getBBox}]
  set bottoms [lsort -unique -integer [lmap box $boxes {$box yMin}]]
  verdict top/lane_row [expr {[llength $bottoms] == 1}] "lower edges at [join [lmap y $bottoms {um $y}] {, }] um, [um [lindex $bottoms 0]] um above the die edge (about 2 um planned)"

  set pitches {}
  set gaps {}
  for {set index 1} {$index < $lane_count} {incr index} {
    set west [lindex $boxes [expr {$index - 1}]]
    set east [lindex $boxes $index]
    lappend pitches [expr {[$east xMin] - [$west xMin]}]
    lappend gaps [expr {[$east xMin] - [$west xMax]}]
  }
  verdict top/lane_pitch [expr {[llength [lsort -unique -integer $pitches]] == 1}] "[join [lmap pitch $pitches {um $pitch}] {, }] um"
  set gap_ok 1
  foreach gap $gaps {
    if {$gap != round($lane_gap_target * $dbu) || $gap > $lane_gap_limit * $dbu} {
      set gap_ok 0
    }
  }
  verdict top/lane_gap $gap_ok "[join [lmap gap $gaps {um $gap}] {, }] um, target $lane_gap_target um, at most $lane_gap_limit um"

  set overlaps {}
  for {set first 0} {$first < $lane_count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $lane_count} {incr second} {
      set a [lindex $boxes $first]
      set b [lindex $boxes $second]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "[lindex $names $first] and [lindex $names $second]"
      }
    }
  }
  verdict top/lane_overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? [join $overlaps {, }] : "none"}]

  # Inside the die means inside the south leg, below the notch.
  set outside {}
  foreach inst $lanes box $boxes {
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $south_height} {
      lappend outside [$inst getName]
    }
  }
  verdict top/lane_inside [expr {[llength $outside] == 0}] \
    "[expr {[llength $outside] ? "outside: [join $outside {, }]" : "all four in the south leg"}], east margin [um [expr {$die_width - [[lindex $boxes end] xMax]}]] um"

  set outside_core {}
  foreach inst $lanes box $boxes {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside_core [$inst getName]
    }
  }
  verdict top/lane_in_core [expr {[llength $outside_core] == 0}] \
    "[expr {[llength $outside_core] ? "outside: [join $outside_core {, }]" : "all four"}], core [um [$core xMin]] [um [$core yMin]] to [um [$core xMax]] [um [$core yMax]] um"
  info_line top/lane_row_length "[um [expr {[[lindex $boxes end] xMax] - [[lindex $boxes 0] xMin]}]] um from the west edge of [lindex $names 0] to the east edge of [lindex $names end] (about 540 um planned)"

  set west_gap [expr {[[lindex $boxes 0] xMin] - $leg_width}]
  verdict top/lane_west_leg [expr {$west_gap == 0}] "[lindex $names 0] starts [um $west_gap] um east of the west leg"

  # The channel is measured as the floorplan sizes it, from the top of the
  # lanes to the core's margin below the notch edge.
  set lane_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set channel [expr {$south_height - $margin - $lane_top}]
  verdict top/channel [expr {$channel == round($channel_target * $dbu)}] \
    "[um $channel] um from the top of the lanes to [um $margin] um below the notch edge, target $channel_target um"

  # NOTCH
  # The notch is left to the transmit PLL: no cell, pin, signal wire or
  # supply wire may reach into it.
  set intruders {}
  proc in_notch {x_max y_max} {
    global leg_width south_height
    expr {$x_max > $leg_width && $y_max > $south_height}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMax] [$box yMax]]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_notch [$box xMax] [$box yMax]]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {[in_notch [$box xMax] [$box yMax]]} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[in_notch [$shape xMax] [$shape yMax]]} {
            lappend intruders "wire of [$net getName]"
            break
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[in_notch [$sbox xMax] [$sbox yMax]]} {
          lappend intruders "supply wire of [$net getName] on [[$sbox getTechLayer] getName]"
          break
        }
      }
    }
  }
  verdict top/notch_free [expr {[llength $intruders] == 0}] \
    "[expr {[llength $intruders] ? "[llength $intruders] intruders, first [join [lrange $intruders 0 4] {, }]" : "no cell, pin or wire in the [um $notch_width] x [um $notch_height] um notch"}]"
}

if {$failures} {
  puts "check_outline: $failures failed"
  exit 1
}
puts "check_outline: all passed"
exit 0

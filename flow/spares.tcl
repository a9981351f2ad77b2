# SPARE CELLS
# Groups of spare gates and scan flops on the regular grid of a level's
# spare plan, for metal-only changes. Each group ties every input of its
# cells to one tie-low cell of its own and leaves every output open. The
# gates, the tie cells and the tie nets are dont_touch, so that no repair
# sizes, buffers or removes them. The flops are left free, because a
# dont_touch flop stops the tree builder, but their clock pins hang on the
# dont_touch tie net and so join no clock tree.

proc read_spare_plan {path} {
  set plan [dict create regions {} cells {}]
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      pitch { dict set plan pitch [lrange $fields 1 2] }
      reach { dict set plan reach [lindex $fields 1] }
      limit { dict set plan limit [lindex $fields 1] }
      tie { dict set plan tie [lindex $fields 1] }
      region { dict lappend plan regions [lrange $fields 1 5] }
      cell { dict lappend plan cells [lrange $fields 1 3] }
      flops {
        set domains [lrange $fields 2 end]
        if {$domains eq "" || ("none" in $domains && [llength $domains] > 1)} {
          error "spares: bad flops line in $path: $line"
        }
        dict lappend plan flops [list [lindex $fields 1] [lsearch -all -inline -not -exact $domains none]]
      }
      default { error "spares: unknown line in $path: $line" }
    }
  }
  close $source
  foreach key {pitch reach tie regions cells} {
    if {![dict exists $plan $key] || [dict get $plan $key] eq ""} {
      error "spares: $path gives no $key"
    }
  }
  return $plan
}

# Grid points of one region: ceil(size / pitch) groups along each axis,
# each centred in its equal share.
proc spare_grid {region pitch} {
  lassign $region name x1 y1 x2 y2
  lassign $pitch pitch_x pitch_y
  set columns [expr {int(ceil(($x2 - $x1) / $pitch_x))}]
  set rows [expr {int(ceil(($y2 - $y1) / $pitch_y))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
      lappend points [list ${name}_${column}_${row} $x $y]
    }
  }
  return $points
}

# Clock domains of a group's spare flops, flop_0 first, from the first
# flops line whose pattern matches the group. A group that no line matches
# takes the flop kind's own count, with no domain.
proc spare_flop_domains {plan group count} {
  if {[dict exists $plan flops]} {
    foreach line [dict get $plan flops] {
      lassign $line pattern domains
      if {[string match $pattern $group]} {
        return $domains
      }
    }
  }
  return [lrepeat $count {}]
}

proc place_spare {inst x y} {
  set master [$inst getMaster]
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Only the kinds listed in kinds are inserted, or every kind when it is
# empty, and the kinds in skip are left out. A group's tie cell and net are
# made once, by the first call that reaches the group.
proc insert_spares {plan_file {kinds {}} {skip {}}} {
  set plan [read_spare_plan $plan_file]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster [dict get $plan tie]]
  if {$tie_master eq "NULL"} {
    error "spares: no master [dict get $plan tie]"
  }
  set count 0
  foreach region [dict get $plan regions] {
    foreach point [spare_grid $region [dict get $plan pitch]] {
      lassign $point group x y

      # TIE
      set tie [$block findInst spare_${group}_tie]
      if {$tie eq "NULL"} {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
        place_spare $tie $x $y
        $tie setDoNotTouch 1
      } else {
        set low [$block findNet spare_${group}_low]
        $low setDoNotTouch 0
      }
      set region [$tie getRegion]

      # CELLS
      # Each group stands as a short stack of rows around its grid point,
      # which the legalizer then spreads over the nearest free sites.
      set slot 0
      foreach cell [dict get $plan cells] {
        lassign $cell kind master_name number
        if {$kind eq "flop"} {
          set number [llength [spare_flop_domains $plan $group $number]]
        }
        if {($kinds ne "" && $kind ni $kinds) || $kind in $skip} {
          incr slot $number
          continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no master $master_name"
        }
        for {set index 0} {$index < $number} {incr index} {
          set inst [odb::dbInst_create $block $master spare_${group}_${kind}_${index}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          set offset_x [expr {(($slot % 4) - 1.5) * 1.2}]
          set offset_y [expr {(($slot / 4) - 2) * 0.27}]
          place_spare $inst [expr {$x + $offset_x}] [expr {$y + $offset_y}]
          if {$region ne "NULL"} {
            $region addInst $inst
          }
          if {$kind ne "flop"} {
            $inst setDoNotTouch 1
          }
          incr slot
          incr count
        }
      }
      $low setDoNotTouch 1
    }
  }
  global_connect
  puts "spares: $count spare cells from $plan_file"
  return $count
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

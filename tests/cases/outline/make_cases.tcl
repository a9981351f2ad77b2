set level $::env(OUTLINE_CASE_LEVEL)
set out_dir $::env(OUTLINE_CASE_OUT)
read_db $::env(OUTLINE_CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A fixed lane is freed for each edit and fixed again before it is written.
proc place_lane {name x y orient} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "make_cases: no instance $name"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# LANE FLOORPLAN
# Every fifth standard cell other than the taps is removed, which takes the
# utilization about 10 points under its target.
if {$level eq "lane"} {
  set index 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[incr index] % 5 == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed == 0} {
    error "make_cases: no standard cell to remove"
  }
  write_db $out_dir/sparse_cells.odb
  exit 0
}

# TOP
# Lane 2 moved 1 um east, then back.
lassign [[$block findInst u_lane2] getLocation] x y
place_lane u_lane2 [expr {$x + $dbu}] $y R0
write_db $out_dir/moved_lane.odb
place_lane u_lane2 $x $y R0

# Lane 1 mirrored in place, then back.
lassign [[$block findInst u_lane1] getLocation] x y
place_lane u_lane1 $x $y MY
write_db $out_dir/turned_lane.odb
place_lane u_lane1 $x $y R0

# Lane 3 removed.
odb::dbInst_destroy [$block findInst u_lane3]
write_db $out_dir/three_lanes.odb
exit 0

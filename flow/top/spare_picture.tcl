source [file join [file dirname [info script]] settings.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# VIEW
# Logic cells are filled in one dark colour so that the marked cells stand
# out. Wires are drawn only for the marked nets.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 5
}

# MARKS
# PICTURE_SPARES names the spare cells, PICTURE_INSTANCES the cells that a
# change used and PICTURE_NETS the nets that it added. Each is a list of
# names or glob patterns, and a pattern that matches nothing is an error,
# so that a misspelt name never gives a picture without its mark.
proc matching {objects patterns what} {
  set names [lmap object $objects {$object getName}]
  set found {}
  foreach pattern $patterns {
    set matches [lsearch -all -inline -glob $names $pattern]
    if {[llength $matches] == 0} {
      error "spare_picture: no $what matches $pattern in $::env(PICTURE_DEF)"
    }
    lappend found {*}$matches
  }
  lsort -unique $found
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set spares [matching [$block getInsts] [setting PICTURE_SPARES spare_*] instance]
set used [matching [$block getInsts] [setting PICTURE_INSTANCES ""] instance]
set nets [matching [$block getNets] [setting PICTURE_NETS ""] net]

# Every spare is filled yellow and each group gets a ring at the middle of
# its cells, since a group is only a few pixels across in a picture of the
# whole die.
foreach name $spares {
  gui::highlight_inst $name 1
  set box [[$block findInst $name] getBBox]
  regsub {_(tie|[a-z0-9]+_[0-9]+)$} $name {} group
  if {![info exists group_box($group)]} {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $group_box($group) x1 y1 x2 y2
  set group_box($group) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
foreach group [array names group_box] {
  lassign $group_box($group) x1 y1 x2 y2
  add_label -position [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
    -anchor center -color yellow -size 20 "O"
}

foreach name $used {
  gui::highlight_inst $name 4
  set box [[$block findInst $name] getBBox]
  add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color red -size 20 "X"
}
foreach name $nets {
  gui::highlight_net $name 3
}
set ties [llength [lsearch -all $spares *_tie]]
set cells [expr {[llength $spares] - $ties}]
puts "spare_picture: $cells spare cells and $ties tie cells in [array size group_box] groups,\
  [llength $used] used cells, [llength $nets] nets"

# LEGEND
set legend [list yellow "O  spare group ([array size group_box] groups, $cells cells and $ties tie cells)"]
if {[llength $used]} {
  lappend legend red "X  spare cell used by the change ([llength $used])"
}
if {[llength $nets]} {
  lappend legend magenta "new wires ([llength $nets] nets)"
}
lassign [setting PICTURE_LEGEND {200 240}] legend_x legend_y
foreach {color text} $legend {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 20 $text
  set legend_y [expr {$legend_y - 12}]
}

# The area is given because the view of an L-shaped die otherwise comes out
# empty and no image is written. The margin keeps the rings of the edge
# strip whole.
set die [$block getDieArea]
set margin [ord::microns_to_dbu 4]
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] {ord::dbu_to_microns $value}]
save_image -area [setting PICTURE_AREA $area] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit

source [file join [file dirname [info script]] .. top settings.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The ECO's cells are highlighted among the start layout's cells, with the
# wires of the nets that they drive.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
set prefix $::env(PICTURE_PREFIX)
select -type Inst -name $prefix* -highlight 3
select -type Net -name $prefix* -highlight 3

# WINDOW
# The picture frames the new cells with a margin, since the whole die
# would draw them as dots.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "picture: no cell named $prefix* in $::env(PICTURE_DEF)"
}
set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN)]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit

# CELL AND MACRO LIBRARIES BY CORNER
# The top's settings list SS and FF only, so the views build every corner's
# cell list here from the same flavours and file names.
proc cell_libraries {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The fakeram views are typical only and serve every corner. The top takes
# the routed lane's own view of the corner.
proc macro_libraries {corner} {
  global lib_dir macro_lib_files
  if {[info exists ::bank_macro]} {
    set lane_view $::env(LANE_LIB_$corner)
    if {![file exists $lane_view]} {
      error "libraries: no $corner view of the lane at $lane_view"
    }
    return [list $lib_dir/$::bank_macro.lib $lane_view]
  }
  return $macro_lib_files
}

proc read_corner_views {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
    if {![file exists $lib]} {
      error "libraries: $lib is missing"
    }
    read_liberty $lib
  }
}

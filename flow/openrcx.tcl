# EXTRACTION FOR SIGN-OFF TIMING
# The routed layout is timed on OpenRCX's parasitics, extracted as the
# sign-off extracts them. The layout tool's own extraction spreads the
# coupling of a straight wire along it, where OpenRCX puts it at the far
# end, so the top's long M6 chains read up to 13 ps optimistic with it.
# The repair loop of the ECO stage keeps the layout tool's extraction
# between its rounds; every figure that decides a stage comes from here.

proc openrcx_spef {def spef} {
  global tech_lef cell_lefs macro_lefs platform_dir threads project_dir
  set log [file rootname $spef].rcx.log
  exec env RCX_LEFS=[join [concat $tech_lef $cell_lefs $macro_lefs] " "] RCX_DEF=$def \
    RCX_RULES=$platform_dir/rcx_patterns.rules RCX_SPEF=$spef \
    openroad -no_splash -no_init -threads $threads -exit $project_dir/flow/rcx.tcl > $log 2>@1
  if {![file exists $spef] || [file size $spef] == 0} {
    error "openrcx_spef: no parasitics from $def, see $log"
  }
  return $spef
}

# The design in the session, written as a DEF beside its parasitics and
# timed on them from here on.
proc openrcx_read {dir name} {
  file mkdir $dir
  write_def $dir/$name.def
  read_spef [openrcx_spef $dir/$name.def $dir/$name.spef]
}

# REPAIR JUDGED ON THE SIGN-OFF'S EXTRACTION
# The layout tool's repair loop extracts the wires its own way between its
# rounds. After the loop the design is read on OpenRCX's parasitics, and
# where the worst setup or hold there misses the stage's margin, the loop
# runs again with that margin raised by the gap between the two readings
# and 1 ps more, at most twice. Each reading is written to judged.txt.
proc worst_of {kind scenes} {
  set worst Inf
  foreach scene $scenes {
    set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
  }
  return $worst
}

proc repair_judged {dir name rules_file hold_margin setup_margin setup_scenes hold_scenes} {
  set record [open $dir/judged.txt w]
  puts $record "round margin_setup_ps margin_hold_ps flow_setup_ps flow_hold_ps signoff_extraction_setup_ps signoff_extraction_hold_ps"
  set setup_target $setup_margin
  set hold_target $hold_margin
  for {set round 1} {true} {incr round} {
    repair_routed $rules_file $hold_target $setup_target
    extract_for_timing $rules_file
    set flow_setup [worst_of -max $setup_scenes]
    set flow_hold [worst_of -min $hold_scenes]
    openrcx_read $dir/rcx $name
    set setup [worst_of -max $setup_scenes]
    set hold [worst_of -min $hold_scenes]
    puts $record [format "%d %.1f %.1f %.1f %.1f %.1f %.1f" $round $setup_target $hold_target $flow_setup $flow_hold $setup $hold]
    puts [format "eco: round %d on the sign-off's extraction: setup %.1f ps, hold %.1f ps (the loop's own %.1f and %.1f)" \
      $round $setup $hold $flow_setup $flow_hold]
    if {($setup >= $setup_margin && $hold >= $hold_margin) || $round == 3} {
      break
    }
    if {$setup < $setup_margin} {
      set setup_target [expr {$setup_target + max(0.0, $flow_setup - $setup) + 1.0}]
    }
    if {$hold < $hold_margin} {
      set hold_target [expr {$hold_target + max(0.0, $flow_hold - $hold) + 1.0}]
    }
  }
  close $record
}

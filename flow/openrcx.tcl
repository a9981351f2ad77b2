# EXTRACTION FOR SIGN-OFF TIMING
# The routed layout is timed on OpenRCX's parasitics, extracted as the
# sign-off extracts them. The layout tool's own extraction spreads the
# coupling of a straight wire along it, where OpenRCX puts it at the far
# end, so the top's long M6 chains read up to 13 ps optimistic with it.
# Repairs inside the route and ECO loops keep the layout tool's extraction.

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

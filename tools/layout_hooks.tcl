# LAYOUT HOOKS
# Steps of the clock tree, routing and final checks that use the layout
# tool's own commands and options. The flow scripts source this file from
# LAYOUT_HOOKS and call these procedures only.

# CLOCK TREES
# Pin latencies set before the call are built as skew and then removed, so
# the skew schedule becomes part of the tree. The root clock muxes are not
# copied. Further options go to the tree builder unchanged.
proc build_clock_trees {buffers args} {
  clock_tree_synthesis -buf_list $buffers -latency_as_skew -no_gate_clones {*}$args
}

# EXTRACTION FOR TIMING
proc extract_for_timing {rules_file} {
  extract_parasitics -for_timing -ext_model_file $rules_file
}

# REPAIR ON EXTRACTED WIRES
# Repairs, routes again and extracts again in rounds, and takes back a
# round that loses.
proc repair_routed {rules_file hold_margin {setup_margin 0}} {
  repair_routed_timing -extract_args [list -ext_model_file $rules_file] -hold_margin $hold_margin -setup_margin $setup_margin
}

# ROUTER CHECK
# The router checks the routed design against the technology LEF's rules
# and writes one "violation type:" entry for each marker.
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set source [open $report]
  set text [read $source]
  close $source
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "router_violations: $report holds no violation that can be read"
  }
  return $count
}

# WIRING CHECK
# Opens, dead ends, rings and joints by metal alone.
proc wiring_faults {} {
  check_wiring
}

# GLOBAL ROUTE WITH ITS OVERFLOW
# Routes and returns the tracks asked for beyond the capacity of every
# gcell edge. The router accepts a small overflow where it sees free tracks,
# so the flow counts it from the congestion report, which the router writes
# only when some edge is full. The report is removed first, so a report
# left from an earlier route is never read.
proc route_globally {report args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args
  if {![file exists $report]} {
    return 0
  }
  set source [open $report]
  set text [read $source]
  close $source
  set entries [regexp -all -line {^violation type:} $text]
  set figures [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
  if {$entries == 0 || [llength $figures] != 3 * $entries} {
    error "route_globally: $report holds entries that can't be read"
  }
  set overflow 0
  foreach {entry capacity usage} $figures {
    if {$usage > $capacity} {
      incr overflow [expr {$usage - $capacity}]
    }
  }
  return $overflow
}

# REPORTS OF A CHANGE
# Setup and hold at every register input whose fan-in the change altered,
# in each mode and corner, the worst paths and the electrical limits, on
# the parasitics read before the call.
proc sta_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc change_reports {out_dir endpoints touched_count violations antennas} {
  global corners
  set change_report $out_dir/change_timing.txt
  file delete $change_report
  set table [open $out_dir/change_slack.tsv w]
  puts $table "endpoint\tscene\tsetup_ps\thold_ps"
  foreach endpoint $endpoints {
    foreach mode {func shift} {
      foreach corner $corners {
        set scene ${mode}_$corner
        set figures {}
        foreach kind {max min} {
          set ends [find_timing_paths -to [get_pins [sta_name $endpoint]] -path_delay $kind -scene $scene]
          lappend figures [expr {[llength $ends] > 0 ? [format %.1f [get_property [lindex $ends 0] slack]] : "unconstrained"}]
          report_checks -to [get_pins [sta_name $endpoint]] -path_delay $kind -scene $scene -format full_clock_expanded -digits 1 >> $change_report
        }
        puts $table "$endpoint\t$scene\t[join $figures \t]"
      }
    }
  }
  close $table

  foreach mode {func shift} {
    report_checks -path_delay max -scene ${mode}_SS -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths_$mode.txt
    foreach corner $corners {
      report_checks -path_delay min -scene ${mode}_$corner -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths_${mode}_[string tolower $corner].txt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

  set summary [open $out_dir/summary.txt w]
  foreach mode {func shift} {
    puts $summary [format "${mode}_setup_wns_ps %.1f" [worst_slack -max -scene ${mode}_SS]]
    foreach corner $corners {
      puts $summary [format "${mode}_hold_wns_[string tolower $corner]_ps %.1f" [worst_slack -min -scene ${mode}_$corner]]
    }
  }
  puts $summary "touched_nets $touched_count"
  puts $summary "router_violations $violations"
  puts $summary "antenna_violations $antennas"
  close $summary
}

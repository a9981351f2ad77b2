source $::env(CHECK_SETTINGS)
source [file join [file dirname [info script]] .. flow views libraries.tcl]
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set slack_file $::env(CHECK_SLACKS)
set_thread_count $threads

proc fail {rule message} {
  puts "FAIL $rule: $message"
  exit 1
}

foreach name {CHECK_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    fail inputs "$::env($name) is missing"
  }
}

# LAYOUT AND CONSTRAINTS
# The reference side reads the final database with the sign-off constraints,
# which count the port budgets from a register near the mean arrival. The
# hand-off side reads only the hand-off netlist, parasitics and constraints.
# Both take the same parasitics, so that only the constraints differ.
read_corner_views $corner
if {$side eq "reference"} {
  if {![file exists $::env(CHECK_DB)]} {
    fail inputs "$::env(CHECK_DB) is missing"
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
} else {
  if {![file exists $::env(CHECK_NETLIST)]} {
    fail inputs "$::env(CHECK_NETLIST) is missing"
  }
  set source [open $::env(CHECK_SDC)]
  set text [read $source]
  close $source
  foreach pattern {{^\s*source\s} at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[regexp -line -- $pattern $text]} {
      fail stand_alone "$::env(CHECK_SDC) still needs a helper ($pattern)"
    }
  }
  puts "PASS stand_alone: $::env(CHECK_SDC) sources nothing and uses no helper"
  read_verilog $::env(CHECK_NETLIST)
  link_design $design_top
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  report_parasitic_annotation
}

# PORT SLACKS
set slacks {}
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  dict set slacks $port [list [get_property $object slack_max] [get_property $object slack_min]]
}
if {$side eq "reference"} {
  set target [open $slack_file w]
  dict for {port pair} $slacks {
    puts $target "$port $pair"
  }
  close $target
  puts "INFO reference: [dict size $slacks] ports"
  exit 0
}

# COMPARISON
# The sign-off constraints take the reference register's late arrival for
# input setup and its early arrival for output setup, and credit the common
# part of the trees, where the hand-off figures take the mean of early and
# late over every register. A port's slack may therefore move by up to the
# spread between the early and late mean arrivals, and 1 ps more for
# rounding. A budget that lost its arrival, or took another corner's, moves
# by far more.
set spread 0.0
foreach {match early late} [regexp -all -inline {\(early ([\d.]+) ps, late ([\d.]+) ps\)} $text] {
  set spread [expr {max($spread, $late - $early)}]
}
set tolerance [expr {1.0 + $spread}]
if {![file exists $slack_file]} {
  fail inputs "$slack_file is missing"
}
set reference {}
set source [open $slack_file]
while {[gets $source line] >= 0} {
  if {[llength $line] != 3} {
    fail inputs "$slack_file holds a line that can't be read: $line"
  }
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $source
if {[lsort [dict keys $reference]] ne [lsort [dict keys $slacks]]} {
  fail ports "the hand-off netlist's ports differ from the database's"
}
set failures 0
set worst 0.0
set worst_port ""
set timed 0
dict for {port pair} $slacks {
  foreach side_name {setup hold} value $pair expected [dict get $reference $port] {
    if {$value eq "INF" || $expected eq "INF"} {
      if {$value ne $expected} {
        puts "FAIL ports: $port $side_name slack $value, $expected with the sign-off constraints"
        incr failures
      }
      continue
    }
    incr timed
    set difference [expr {abs($value - $expected)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$port $side_name"
    }
    if {$difference > $tolerance} {
      puts [format "FAIL ports: %s %s slack %.1f ps, %.1f ps with the sign-off constraints" $port $side_name $value $expected]
      incr failures
    }
  }
}
foreach index {0 1} side_name {setup hold} {
  set lowest INF
  set lowest_port ""
  dict for {port pair} $slacks {
    set value [lindex $pair $index]
    if {$value ne "INF" && ($lowest eq "INF" || $value < $lowest)} {
      set lowest $value
      set lowest_port $port
    }
  }
  if {$lowest ne "INF"} {
    puts [format "INFO worst port %s slack: %.1f ps at %s" $side_name $lowest $lowest_port]
  }
}
if {$failures > 0} {
  exit 1
}
puts [format "PASS ports: %d port slacks within %.1f ps of the sign-off constraints', the largest difference %.1f ps (%s)" \
  $timed $tolerance $worst $worst_port]

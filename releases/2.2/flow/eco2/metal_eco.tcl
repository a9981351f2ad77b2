source [file join [file dirname [info script]] .. top settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir [file normalize $::env(ECO_OUT)]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES, MODES AND CORNERS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners {
  set scene_libs($corner) [concat $lib_files($corner) $lib_dir/$bank_macro.lib $lane_lib($corner)]
  foreach lib $scene_libs($corner) {
    read_liberty $lib
  }
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $project_dir/constraints/lowari_edc.shift.sdc
foreach corner $corners {
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $scene_libs($corner)
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $project_dir/flow/openrcx.tcl
source $project_dir/flow/eco2/change_reports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco2: instance $name is not in the start layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# CHANGE
# Each line of the change names a kind of the spare plan, a name, its
# function and its pins. A pin on @INSTANCE/PIN takes that pin's net in the
# start layout.
set gates {}
set rewires {}
set forced_groups [dict create]
set source [open $::env(ECO_CHANGE)]
foreach line [split [read $source] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  if {$kind eq "layers"} {
    set budget_layers [lrange $fields 1 end]
    continue
  }
  if {$kind eq "group"} {
    if {[llength $fields] != 3} {
      error "eco2: line not read in the change: $line"
    }
    dict set forced_groups [lindex $fields 1] [lindex $fields 2]
    continue
  }
  if {$kind eq "rewire"} {
    if {[llength $fields] != 3} {
      error "eco2: line not read in the change: $line"
    }
    lappend rewires [lrange $fields 1 2]
    continue
  }
  set pins {}
  set words {}
  foreach field [lrange $fields 2 end] {
    if {[regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $field -> pin net]} {
      lappend pins $pin $net
    } else {
      lappend words $field
    }
  }
  if {[llength $pins] == 0} {
    error "eco2: line not read in the change: $line"
  }
  lappend gates [list $kind [lindex $fields 1] [join $words] $pins]
}
close $source

proc net_of {name} {
  global block
  if {[string index $name 0] eq "@"} {
    set ref [string range $name 1 end]
    set slash [string last / $ref]
    set iterm [find_iterm [find_inst [string range $ref 0 [expr {$slash - 1}]]] [string range $ref [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco2: $ref is on no net in the start layout"
    }
    return $net
  }
  set net [$block findNet eco2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco2_$name]
  }
  return $net
}

# SPARES OF EACH KIND
# Spare instances are named spare_REGION_COLUMN_ROW_KIND_INDEX. A spare is
# free while every input is on its group's tie net and its output drives
# nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region column row kind index]} {
    if {[spare_free $inst]} {
      dict lappend spares $kind $inst
    }
  }
}
if {[dict size $spares] == 0} {
  error "eco2: the start layout holds no free spare cell"
}

# CHOICE OF SPARES
# Each gate takes the free spare of its kind nearest the start layout's
# cells that it joins, within the spare plan's limit of them, or the change
# stops before any pin is moved. The flop comes first, nearest all the cells that
# the change joins, and the other gates count it among theirs.
proc anchors {pins} {
  set points {}
  foreach {pin name} $pins {
    if {[string index $name 0] ne "@"} continue
    set ref [string range $name 1 end]
    set net [net_of $name]
    set driver [find_inst [string range $ref 0 [expr {[string last / $ref] - 1}]]]
    lappend points [center $driver]
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc nearest_spare {kind point {group ""}} {
  global spares
  if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
    error "eco2: no free spare of kind $kind is left"
  }
  set best ""
  set best_distance Inf
  foreach inst [dict get $spares $kind] {
    if {$group ne "" && ![string match ${group}_${kind}_* [$inst getName]]} continue
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare of kind $kind is left in $group"
  }
  if {$best_distance > $::env(ECO_REACH)} {
    error [format "eco2: no free spare of kind %s within %s um of (%.1f, %.1f), the nearest is %s at %.1f um; no cell was changed" \
      $kind $::env(ECO_REACH) {*}$point [$best getName] $best_distance]
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  return $best
}

# The flop goes nearest the mean place of every release 2.0 cell that the
# change joins. With the flop in the group nearest its next state's cells
# alone (leg_column_0_0), the router moved a neighbouring net's wires.
set all_points {}
foreach gate $gates {
  lappend all_points {*}[anchors [lindex $gate 3]]
}
foreach {old_pin net_name} [join $rewires] {
  lappend all_points [center [find_inst [string range $old_pin 0 [expr {[string last / $old_pin] - 1}]]]]
}
set chosen [dict create]
set flop_point ""
foreach gate $gates {
  lassign $gate kind name function pins
  if {$kind ne "flop"} continue
  set flop_point [mean_point $all_points]
  dict set chosen $name [nearest_spare $kind $flop_point [expr {[dict exists $forced_groups $name] ? [dict get $forced_groups $name] : ""}]]
}
foreach gate $gates {
  lassign $gate kind name function pins
  if {$kind eq "flop"} continue
  set points [anchors $pins]
  set flop_nets {}
  foreach g $gates {
    if {[lindex $g 0] eq "flop"} {
      foreach {pin net} [lindex $g 3] {
        lappend flop_nets $net
      }
    }
  }
  foreach {pin net} $pins {
    if {$net in $flop_nets && $flop_point ne ""} {
      lappend points [center [dict get $chosen [lindex [lsearch -inline -index 0 -exact $gates flop] 1]]]
    }
  }
  if {[llength $points] == 0} {
    error "eco2: gate $name joins no cell of the start layout or the flop"
  }
  dict set chosen $name [nearest_spare $kind [mean_point $points] [expr {[dict exists $forced_groups $name] ? [dict get $forced_groups $name] : ""}]]
}

# NETS TOUCHED
# Every net whose pins change is routed again, the spares' tie nets among
# them. The wires of every other net stay as they are.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# The spares, their tie nets and the tie cells are dont_touch, which holds
# them against repairs, so the mark is lifted for each edit and set again.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set held {}
  foreach object [list $old $net $inst] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# The touched nets are routed on every signal layer. Narrowing the layers
# to M2 to M4 for the change left the detailed router with over 32,000
# faults on the wires that other nets keep above M4, and a global route
# with no capacity above M4 did not keep the new routes below it.
global_route -start_incremental

# GATES
foreach gate $gates {
  lassign $gate kind name function pins
  set inst [dict get $chosen $name]
  foreach {pin net_name} $pins {
    move_pin [find_iterm $inst $pin] [net_of $net_name]
  }
}

foreach {old_pin net_name} [join $rewires] {
  set slash [string last / $old_pin]
  set inst [find_inst [string range $old_pin 0 [expr {$slash - 1}]]]
  move_pin [find_iterm $inst [string range $old_pin [expr {$slash + 1}] end]] [net_of $net_name]
}

# CLOCK, SCAN ENABLE AND CHAIN OF THE SPARE FLOP
# The flop takes the nearest core_clk leaf whose tree reaches the root of
# the status flags' clock through buffers alone, so that no clock gate
# stands between it and core_clk, as for the RTL register. The chain is cut
# between the nearest pair of neighbouring scan flops, whose later flop
# lends its scan enable net.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco2: the clock of [$net getName] has no root within 32 buffers"
}

set reference_root [clock_root [[find_iterm [find_inst $::env(ECO_CLOCK_REFERENCE)] CLK] getNet]]
foreach gate $gates {
  lassign $gate kind name function pins
  if {$kind ne "flop"} continue
  set flop [dict get $chosen $name]
  set here [center $flop]

  set best_leaf ""
  set best_distance Inf
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    if {[clock_root $net] ne $reference_root} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set d [distance [center [$iterm getInst]] $here]
        if {$d < $best_distance} {
          set best_leaf $net
          set best_distance $d
        }
      }
    }
  }
  if {$best_leaf eq ""} {
    error "eco2: no ungated core_clk leaf was found for $name"
  }
  set leaf_distance $best_distance
  move_pin [find_iterm $flop CLK] $best_leaf

  set best_pair ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set earlier ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
        set earlier [$iterm getInst]
      }
    }
    if {$earlier eq "" || [string match spare_* [$earlier getName]]} continue
    set d [expr {[distance [center $inst] $here] + [distance [center $earlier] $here]}]
    if {$d < $best_distance} {
      set best_pair [list $earlier $inst]
      set best_distance $d
    }
  }
  if {$best_pair eq ""} {
    error "eco2: no pair of neighbouring scan flops was found for $name"
  }
  lassign $best_pair earlier later
  set changed_flop $flop
  set chain_later $later
  set chain_net [[find_iterm $later SI] getNet]
  set flop_out [[find_iterm $flop QN] getNet]
  move_pin [find_iterm $flop SI] $chain_net
  move_pin [find_iterm $later SI] $flop_out
  move_pin [find_iterm $flop SE] [[find_iterm $later SE] getNet]

  # The chain's number is found back along the scan inputs, through the
  # lockup latches and buffers, at the lane's scan output or the scan_in
  # port that starts the top's segment.
  set net $chain_net
  set chain ""
  for {set step 0} {$step < 100000 && $chain eq ""} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[?([0-9]+)\]?$} [$bterm getName] -> chain]} break
    }
    if {$chain ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_pin [[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} {
      error "eco2: the chain through [$later getName] has a net without a driver"
    }
    if {[[$driver getMaster] isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $driver_pin -> chain]} {
        error "eco2: the chain through [$later getName] leaves lane [$driver getName] at $driver_pin"
      }
      break
    }
    set next [$driver findITerm SI]
    if {$next eq "NULL"} {
      foreach pin {D A} {
        if {[$driver findITerm $pin] ne "NULL"} {
          set next [$driver findITerm $pin]
          break
        }
      }
    }
    if {$next eq "NULL"} {
      error "eco2: the chain stops at [$driver getName]"
    }
    set net [$next getNet]
  }
  if {$chain eq ""} {
    error "eco2: the chain of [$later getName] reaches no scan_in port"
  }
  # The chain record of the start layout with the joined flop counted in
  # its chain. Like every scan flop it inverts, which the shift test takes
  # from the chain's length.
  set record_in [open $::env(ECO_START_CHAINS)]
  set record_out [open $out_dir/scan_chains.txt w]
  set found 0
  foreach line [split [string trimright [read $record_in] "\n"] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+)(.*)$} $line -> number count rest] && $number == $chain} {
      set line "chain $number flops [expr {$count + 1}]$rest"
      incr found
    }
    puts $record_out $line
  }
  close $record_in
  close $record_out
  if {$found != 1} {
    error "eco2: chain $chain is not in $::env(ECO_START_CHAINS) once"
  }

  set join [open $out_dir/scan_join.txt w]
  puts $join "flop [$flop getName] chain $chain after [$earlier getName] before [$later getName]"
  puts $join "clock [$best_leaf getName] [format %.1f [distance [center $flop] [center [lindex [lmap t [$best_leaf getITerms] {if {[$t isOutputSignal]} {$t getInst} else continue}] 0]]]]"
  close $join
}

set listing [open $out_dir/used_spares.txt w]
foreach gate $gates {
  puts $listing [[dict get $chosen [lindex $gate 1]] getName]
}
close $listing

# MAPPING
# Each spare with the farthest cell on the nets that it joins, the clock
# leaf aside, in a straight line between cell centres.
set mapping [open $out_dir/mapping.tsv w]
puts $mapping "gate\tkind\tfunction\tspare\tgroup\tfarthest_cell\tdistance_um"
foreach gate $gates {
  lassign $gate kind name function pins
  set inst [dict get $chosen $name]
  regexp {^(spare_.+_[0-9]+_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group
  set far 0.0
  set far_cell -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set d [distance [center $inst] [center [$other getInst]]]
      if {$d > $far} {
        set far $d
        set far_cell [[$other getInst] getName]
      }
    }
  }
  puts $mapping [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $name $kind $function [$inst getName] $group $far_cell $far]
}
puts $mapping [format "clock\tleaf\tcore_clk leaf %s\t%s\t%s\t%s\t%.1f" [$best_leaf getName] [$changed_flop getName] - \
  [lindex [lmap t [$best_leaf getITerms] {if {[$t isOutputSignal]} {[$t getInst] getName} else continue}] 0] $leaf_distance]
close $mapping

# Every register input whose fan-in the change altered: the spare flop's
# data and scan inputs, the scan input after it and the flops that the
# rewired pins feed.
set endpoints [list [$changed_flop getName]/D [$changed_flop getName]/SI [$chain_later getName]/SI]
foreach {old_pin net_name} [join $rewires] {
  set slash [string last / $old_pin]
  set inst [find_inst [string range $old_pin 0 [expr {$slash - 1}]]]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend endpoints [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}

# HELD WIRES
# A change whose wires are routed with every other wire held stops here,
# with the edited design and its lists.
set touched_names [lsort [dict keys $touched]]
set listing [open $out_dir/endpoints.txt w]
puts $listing [join $endpoints "\n"]
close $listing
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"} {
  set listing [open $out_dir/touched_nets.txt w]
  puts $listing [join $touched_names "\n"]
  close $listing
  write_def $out_dir/edited.def
  exit 0
}

# ROUTE
# Only the touched nets lose their wires, and the router's incremental
# mode routes them again around every other wire.
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_route.rpt -verbose 0


set violations [router_violations $out_dir/drc_final.rpt]
if {$violations > 0} {
  error "eco2: $violations router violations remain, listed in $out_dir/drc_final.rpt"
}
set antennas [check_antennas -report_file $out_dir/antenna.txt]
set faults [wiring_faults]
if {$faults > 0} {
  error "eco2: the wiring check found $faults faults"
}

# FINAL VIEWS
set fill_cells {}
foreach vt $vt_flavours {
  set tag [string map {VT {}} $vt]
  foreach stem {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${stem}_ASAP7_75t_$tag
  }
}
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$design_top.v
set listing [open $out_dir/touched_nets.txt w]
puts $listing [join $touched_names "\n"]
close $listing

# REPORTS ON THE SIGN-OFF'S EXTRACTION
read_spef [openrcx_spef $out_dir/$design_top.def $out_dir/$design_top.spef]
change_reports $out_dir $endpoints [llength $touched_names] $violations $antennas

# SCAN CHAINS
# Chain k runs from scan_in[k] through its share of this level's scan flops
# and a lockup latch, then through chain k of each hardened block in name
# order, to scan_out[k]. The latch is there because the next segment is
# clocked by another tree. A level whose RTL already wires the blocks'
# chains in a row sets scan_blocks_first, and its own segment then follows
# the last block.
set scan_chains 8
if {![info exists scan_blocks_first]} {
  set scan_blocks_first 0
}
set lockup_master_name DLLx1_ASAP7_75t_R

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The single signal input of a buffer or an inverter, or NULL for any other
# cell.
proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# CLOCK ROOTS
# A flop's clock is followed up through buffers, inverters and clock gates
# (the CLK pin of a gate) to the first net that something else drives, here
# a root clock mux.
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL" || ![$next isInputSignal]} {
      set next [scan_single_input $inst]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return $net
    }
    set net [$next getNet]
  }
}

# SCAN FLOPS AND BLOCKS
set scan_flops {}
set scan_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      lappend scan_blocks $inst
    }
    continue
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set scan_blocks [lmap name [lsort -dictionary [lmap inst $scan_blocks {$inst getName}]] {$block findInst $name}]
if {[llength $scan_flops] < $scan_chains} {
  error "scan_stitch: [llength $scan_flops] scan flops for $scan_chains chains"
}

array unset domain_flops
foreach flop $scan_flops {
  set root [scan_clock_root $flop]
  set root_of($flop) $root
  lappend domain_flops($root) $flop
}

# SYNCHRONIZER FIRST STAGES
# No chain ends on the first stage of a synchronizer, because it would then
# feed the lockup latch as well as its own second stage. The reset and bit
# synchronizer wrappers name those registers stage1_n and meta. A test on
# the D cone alone misses the reset synchronizers, whose scan-mode bypass
# puts a register of the same clock in front of the next first stage.
set first_stage_patterns {*.stage1_n* *.meta*}

proc scan_first_stage {flop} {
  global first_stage_patterns
  foreach pattern $first_stage_patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN PINS
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc scan_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The middle of the scan inputs, which orders the clock trees.
set pin_x 0
set pin_y 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [[scan_port "scan_in\[$chain\]"] getFirstPinLocation] found x y
  set pin_x [expr {$pin_x + $x / double($scan_chains)}]
  set pin_y [expr {$pin_y + $y / double($scan_chains)}]
}

# STRIPES AND WALKS
# Each clock tree's flops are cut into eight stripes by x with equal
# counts, and chain k takes stripe k of every tree. A stripe is walked
# along its west half away from the scan pins and back along its east
# half, so that the chain leaves and returns at the end nearer the pins.
# Each half is cut into bands whose height balances the walk across a band
# against the zigzag inside it (the square root of three times the band's
# length times the area per flop), and at least a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc scan_walk {flops downward} {
  global row_height
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[scan_center $flop]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]

  set keyed {}
  foreach point $points {
    lassign $point flop x y
    if {$downward} {
      set index [expr {int(($top - $y) / $band)}]
    } else {
      set index [expr {int(($y - $bottom) / $band)}]
    }
    set across [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $flop $index $across]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap item $keyed {lindex $item 0}
}

proc scan_stripe_order {flops} {
  global pin_y
  set by_x [lsort -real -index 1 [lmap flop $flops {list $flop {*}[scan_center $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  set ys [lmap item $by_x {lindex $item 2}]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  set downward [expr {$pin_y > $middle}]
  concat [scan_walk $west $downward] [scan_walk $east [expr {!$downward}]]
}

# The tree nearest the scan pins comes first in every chain. Remainders are
# dealt on from where the last tree left off, so that no two chains differ
# by more than one flop.
set domains {}
foreach root [array names domain_flops] {
  set sum 0.0
  foreach flop $domain_flops($root) {
    lassign [scan_center $flop] x y
    set sum [expr {$sum + hypot($x - $pin_x, $y - $pin_y)}]
  }
  lappend domains [list $root [expr {$sum / [llength $domain_flops($root)]}]]
}
set domains [lmap item [lsort -real -index 1 $domains] {lindex $item 0}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_flops($chain) {}
}
set dealt 0
foreach root $domains {
  set flops [lmap item [lsort -real -index 1 [lmap flop $domain_flops($root) {list $flop [lindex [scan_center $flop] 0]}]] {lindex $item 0}]
  set count [llength $flops]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains}]
    if {($chain - $dealt) % $scan_chains < $count % $scan_chains} {
      incr size
    }
    set part [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    lappend chain_flops($chain) {*}[scan_stripe_order $part]
  }
  set dealt [expr {($dealt + $count) % $scan_chains}]
}

# The last flop of each chain is an ordinary one.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops $chain_flops($chain)
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_first_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set chain_flops($chain) [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# OLD DRIVERS
# The RTL ties the scan outputs and the blocks' scan inputs low. A net left
# without loads goes, and with it a tie cell or a buffer that drove it.
proc scan_drop_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs 0
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        set net [$iterm getNet]
      }
    }
    if {$inputs > 1} {
      return
    }
    odb::dbInst_destroy $inst
  }
}

proc scan_release {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    scan_drop_net $net
  }
}

# STITCH
set lockup_master [$db findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} {
  error "scan_stitch: no cell $lockup_master_name"
}

proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

proc scan_through_blocks {chain net} {
  global scan_blocks
  foreach inst $scan_blocks {
    set input [$inst findITerm "scan_in\[$chain\]"]
    scan_release $input
    $input connect $net
    set output [$inst findITerm "scan_out\[$chain\]"]
    scan_release $output
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out_$chain"]
    $output connect $net
  }
  return $net
}

set lockups {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [scan_port_net [scan_port "scan_in\[$chain\]"]]
  if {$scan_blocks_first} {
    set net [scan_through_blocks $chain $net]
  }
  foreach flop $chain_flops($chain) {
    set input [$flop findITerm SI]
    if {[$input getNet] ne "NULL"} {
      scan_release $input
    }
    $input connect $net
    set net [scan_output_net $flop]
  }

  # A latch open while the clock is low holds the last bit through the
  # high phase, so the next segment gets half a shift cycle of hold.
  set last [lindex $chain_flops($chain) end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  lassign [$last getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  lappend lockups $lockup
  set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$lockup findITerm Q] connect $net
  if {!$scan_blocks_first} {
    set net [scan_through_blocks $chain $net]
  }

  # The chain's last net takes over the port.
  set port [scan_port "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_drop_net $old
  }
  $port connect $net
}

# The latches join the supply nets by the grid's own rules.
global_connect

# REPORT
# The record gives each chain's own flops and the blocks it runs through,
# for the shift simulation.
set record [open $scan_record w]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length 0
  set previous {}
  foreach flop $chain_flops($chain) {
    set point [scan_center $flop]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  lappend sizes [llength $chain_flops($chain)]
  puts $record "chain $chain flops [llength $chain_flops($chain)] blocks [lmap inst $scan_blocks {$inst getName}]"
  puts [format "scan_stitch: chain %d, %d flops, %.0f um between flops, ends on %s" \
    $chain [llength $chain_flops($chain)] [expr {$length / double($dbu)}] [[lindex $chain_flops($chain) end] getName]]
}
puts "scan_stitch: [llength $scan_flops] flops on [llength $domains] clock roots in $scan_chains chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes], then [llength $scan_blocks] blocks"
close $record

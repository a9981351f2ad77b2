source [file join [file dirname [info script]] .. top settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir [file normalize $::env(ECO_OUT)]
set_thread_count $threads

# SCRATCH DESIGN
# Every net that the change leaves alone is special here, so the router
# routes around its wires and moves none of them.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)

# LAYERS OF THE BUDGET
set metals {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] in $::env(ECO_LAYERS)} {
    lappend metals [$layer getName]
  }
}
set routing [lsearch -all -inline -not -exact $metals M1]
if {[llength $routing] == 0} {
  error "held_route: the budget $::env(ECO_LAYERS) holds no routing layer above M1"
}
set bottom [lindex $routing 0]
set top [lindex $routing end]

# ROUTE
# A route that the router gives up on is written as far as it got, so that
# the splice names each net that it leaves open, and the stop is recorded.
set status ok
set_routing_layers -signal $bottom-$top
if {[catch {global_route -critical_nets_percentage 0} message]} {
  set status "stopped in global routing: $message"
} elseif {[catch {detailed_route -no_timing -bottom_routing_layer $bottom -top_routing_layer $top \
                    -output_drc $out_dir/scratch_route.rpt -verbose 0} message]} {
  set status "stopped in detailed routing: $message"
} else {
  set violations [router_violations $out_dir/scratch_check.rpt]
  puts "held_route: $violations markers in the scratch design, each to be judged on the spliced one"
}
set listing [open $out_dir/route_status.txt w]
puts $listing $status
close $listing
write_def $out_dir/routed.def

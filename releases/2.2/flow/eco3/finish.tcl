source [file join [file dirname [info script]] .. top settings.tcl]
source $::env(LAYOUT_HOOKS)
set out_dir [file normalize $::env(ECO_OUT)]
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
read_def $::env(ECO_DEF)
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
source $project_dir/flow/openrcx.tcl
source $project_dir/flow/eco2/change_reports.tcl

# CHECKS OF THE SPLICED DESIGN
set violations [router_violations $out_dir/drc_final.rpt]
if {$violations > 0} {
  error "eco3: $violations router violations in the spliced design, listed in $out_dir/drc_final.rpt"
}
set antennas [check_antennas -report_file $out_dir/antenna.txt]
if {$antennas > 0} {
  error "eco3: $antennas antenna violations in the spliced design, listed in $out_dir/antenna.txt"
}
set faults [wiring_faults]
if {$faults > 0} {
  error "eco3: the wiring check found $faults faults in the spliced design"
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

# REPORTS ON THE SIGN-OFF'S EXTRACTION
read_spef [openrcx_spef $out_dir/$design_top.def $out_dir/$design_top.spef]
set source [open $out_dir/endpoints.txt]
set endpoints [split [string trim [read $source]] "\n"]
close $source
set source [open $out_dir/touched_nets.txt]
set touched_count [llength [split [string trim [read $source]] "\n"]]
close $source
change_reports $out_dir $endpoints $touched_count $violations $antennas

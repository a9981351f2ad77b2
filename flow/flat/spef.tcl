source $::env(SPEF_SETTINGS)
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

# ROUTED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SPEF_DB)

# EXTRACTION
# The same extraction as the flow's own reports after routing and fill.
source $project_dir/flow/openrcx.tcl
file mkdir [file dirname $::env(SPEF_OUT)]
openrcx_spef [file rootname $::env(SPEF_DB)].def $::env(SPEF_OUT)

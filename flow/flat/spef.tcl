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
# The same rules as the flow's own reports after routing and fill.
extract_for_timing $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF_OUT)]
write_spef $::env(SPEF_OUT)

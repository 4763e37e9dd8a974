# ============================================================================
# handoff_parasitics.tcl  Extracted parasitics of the final mvr
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set view_dir $build_dir/handoff
file mkdir $view_dir

read_lefs
read_views
read_def $build_dir/final/mvr.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's via resistances go onto the cut layers before extraction. This
# extraction equals sign-off's, where the router's own gave port arcs up to
# 17 ps apart from it.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# The kit has one set of extraction rules, so both corners share its RC.
write_spef $view_dir/mvr_ss.spef
file copy -force $view_dir/mvr_ss.spef $view_dir/mvr_ff.spef

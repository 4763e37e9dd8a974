# ============================================================================
# handoff_views.tcl  Liberty view and parasitics of mvr at one corner
# ============================================================================

# Each corner is written in a session of its own, with only its libraries
# loaded. With both corners in one session the fast view takes the slow
# clock-to-output times and hides hold misses at the top.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner   $::env(HANDOFF_CORNER)
set view_dir $build_dir/handoff
file mkdir $view_dir

switch $corner {
    ss      { set libs $slow_libs }
    ff      { set libs $fast_libs }
    default { error "handoff: no corner named $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final/mvr.odb

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------

# The model is written from the constraints without set_driving_cell. With
# the drive in place, the clock port's driving cell is counted into every
# arc, and the top reads hold from the block some 25 ps too well.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set model_sdc $view_dir/mvr_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners share its RC.
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/mvr_$corner.spef
read_spef $view_dir/mvr_$corner.spef

write_timing_model -library_name mvr_$corner -cell_name mvr $view_dir/mvr_$corner.lib
file delete $model_sdc

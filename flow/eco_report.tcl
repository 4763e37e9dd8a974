# ============================================================================
# eco_report.tcl  Timing of the routed mvr by mode and corner
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set mode       $::env(FLOW_MODE)
set corner     $::env(FLOW_CORNER)
set report_dir $build_dir/eco_report
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routed design on extracted wires, one corner
# ----------------------------------------------------------------------------

# Only this corner's views are loaded, so that no clock latency is mixed
# between corners.
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
}
read_db $build_dir/eco.odb

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc [dict get $limit_modes $mode]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/eco.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $report_dir/${mode}_$corner.rpt w]
puts $out [format "%-16s %s" mode $mode]
puts $out [format "%-16s %s" corner $corner]
puts $out [format "%-16s %.1f" setup_wns_ps [worst_slack -max]]
puts $out [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $out [format "%-16s %.1f" hold_wns_ps  [worst_slack -min]]
puts $out [format "%-16s %.1f" hold_tns_ps  [total_negative_slack -min]]
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report_dir/${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report_dir/${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_count 10 -digits 1 >> $report_dir/${mode}_$corner.rpt

# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill of mvr
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)
set started [clock seconds]

read_corner_views
read_db $build_dir/cts.odb
read_corner_timing

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clock nets above the register leaves, the trunk among them, stay on the
# trunk layers.
set_routing_layers -signal $bottom_layer-$top_layer -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment

# The route runs to its end so that every overflowing gcell edge is listed,
# and any overflow then stops the stage.
set congestion_report $build_dir/route_congestion.rpt
file delete $congestion_report
global_route \
    -guide_file             $build_dir/route.guide \
    -congestion_report_file $congestion_report \
    -allow_congestion
set overflow 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "route: global route leaves $overflow gcell edges over capacity"
if {$overflow > 0} {
    error "route: global route overflows on $overflow gcell edges, listed in $congestion_report"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/route_global_setup.rpt
set global_figures [lmap scene $corners {
    list $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
}]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so the check should find nothing.
# Whatever it finds is repaired before detailed routing.
set antenna_nets [check_antennas -report_file $build_dir/route_antenna_global.rpt]
if {$antenna_nets > 0} {
    repair_antennas -ratio_margin $antenna_margin
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_started [clock seconds]
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -or_seed    $route_seed \
    -verbose    1
set route_violations [detailed_route_num_drvs]
set route_seconds [expr {[clock seconds] - $route_started}]
set antenna_left [check_antennas -report_file $build_dir/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------

# The checkpoint comes before extraction, which drops the router's patches.
write_db  $build_dir/route.odb
write_def $build_dir/route.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
foreach scene $corners {
    read_spef -corner $scene $build_dir/route.spef
}
file delete $build_dir/route_sinks.rpt
report_sinks $build_dir/route_sinks.rpt "routed, on extracted wires"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/route_hold.rpt

set summary [open $build_dir/route_summary.rpt w]
puts $summary [format "%-26s %d" global_overflow_edges $overflow]
foreach figures $global_figures {
    lassign $figures scene setup hold
    puts $summary [format "%-26s %.1f" ${scene}_global_setup_wns_ps  $setup]
    puts $summary [format "%-26s %.1f" ${scene}_global_hold_worst_ps $hold]
}
puts $summary [format "%-26s %d" antenna_nets      $antenna_left]
puts $summary [format "%-26s %d" route_violations  $route_violations]
puts $summary [format "%-26s %d" detailed_route_s  $route_seconds]
foreach scene $corners {
    puts $summary [format "%-26s %.1f" ${scene}_setup_wns_ps  [worst_slack -max -scene $scene]]
    puts $summary [format "%-26s %.1f" ${scene}_setup_tns_ps  [total_negative_slack -max -scene $scene]]
    puts $summary [format "%-26s %.1f" ${scene}_hold_worst_ps [worst_slack -min -scene $scene]]
    puts $summary [format "%-26s %.1f" ${scene}_hold_tns_ps   [total_negative_slack -min -scene $scene]]
}
puts $summary [format "%-26s %d" stage_s [expr {[clock seconds] - $started}]]
close $summary

if {$route_violations > 0} {
    error "route: detailed route leaves $route_violations violations, listed in $build_dir/route_drc.rpt"
}

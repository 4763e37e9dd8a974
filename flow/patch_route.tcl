# ============================================================================
# patch_route.tcl  Route of the patch's nets around held 1.0 wiring
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/patch_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lefs
read_def $build_dir/patch_held.def

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# Every other net is special wiring here, which both routers leave alone and
# route around.
set_routing_layers -signal $bottom_layer-$top_layer -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $patch_route_adjustment

set congestion_report $build_dir/patch_congestion.rpt
file delete $congestion_report
global_route \
    -guide_file             $build_dir/patch_route.guide \
    -congestion_report_file $congestion_report \
    -allow_congestion

set overflow 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$overflow > 0} {
    error "patch_route: global route overflows on $overflow gcell edges, listed in $congestion_report"
}

detailed_route \
    -output_drc $build_dir/patch_route_drc.rpt \
    -or_seed    $route_seed \
    -verbose    1
set route_violations [detailed_route_num_drvs]

# Shapes of held nets stand apart as special wiring and show violations
# among themselves that the spliced layout does not have, so the count is
# judged after the splice.

write_def $build_dir/patch_route.def
puts "patch_route: $route_violations violations in the scratch layout"

# ============================================================================
# metal_route.tcl  Route of the 1.2 nets and branches on M2 to M4
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lefs
read_def $build_dir/metal_held.def

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# Every other net is special wiring here, which both routers leave alone and
# route around. The change's masks end at M4 and V3.
set metal_bottom M2
set metal_top    M4
set_routing_layers -signal $metal_bottom-$metal_top
set_global_routing_layer_adjustment $metal_bottom-$metal_top 0.05

set congestion_report $build_dir/metal_congestion.rpt
file delete $congestion_report
global_route \
    -guide_file             $build_dir/metal_route.guide \
    -congestion_report_file $congestion_report \
    -allow_congestion

set overflow 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$overflow > 0} {
    error "metal_route: global route overflows on $overflow gcell edges within $metal_top, listed in $congestion_report"
}

detailed_route \
    -output_drc           $build_dir/metal_route_drc.rpt \
    -bottom_routing_layer $metal_bottom \
    -top_routing_layer    $metal_top \
    -or_seed              $route_seed \
    -verbose              1

write_def $build_dir/metal_route.def
puts "metal_route: [detailed_route_num_drvs] violations in the scratch layout"

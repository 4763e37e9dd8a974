# ============================================================================
# route_headroom.tcl  Global-route capacity margin of the clocked design
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_corner_views
read_db $build_dir/cts.odb
read_corner_timing

# The route stage's layers, with the share of every layer's tracks given by
# HEADROOM_ADJUSTMENT taken away. The route stage takes route_adjustment,
# and the first larger share at which an edge overflows bounds the demand
# of the worst gcell edge. Each share needs a session of its own, since a
# second global route in one session starts from the first one's result.
set_routing_layers -signal $bottom_layer-$top_layer -clock $trunk_bottom-$trunk_top

set adjustment $::env(HEADROOM_ADJUSTMENT)
set_global_routing_layer_adjustment $bottom_layer-$top_layer $adjustment

set congestion $build_dir/route_headroom_$adjustment.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
set overflow 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts [format "route_headroom: adjustment %.2f, %d gcell edges over capacity" $adjustment $overflow]

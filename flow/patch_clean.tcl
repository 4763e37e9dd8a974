# ============================================================================
# patch_clean.tcl  Rule repair of the spliced layout by the router
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/patch_settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lefs
read_def $build_dir/patch_clean_in.def

# The scratch route saw the held wiring as special wiring, against which the
# router does not judge every end-of-line and corner rule. Here every net but
# the 1.0 clock tree's is an ordinary routed net again, and the router mends
# the places that break a rule. It keeps each wire that breaks none, so the
# nets that it touches are found by comparing the wiring afterwards. The
# clock nets' wiring is FIXED, so that the tree keeps its 1.0 wires.
set_routing_layers -signal $bottom_layer-$top_layer -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
global_route -allow_congestion

detailed_route \
    -output_drc $build_dir/patch_clean_drc.rpt \
    -or_seed    $route_seed \
    -verbose    1
puts "patch_clean: [detailed_route_num_drvs] violations after the repair"

write_def $build_dir/patch_clean_out.def

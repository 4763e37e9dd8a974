# ============================================================================
# picture.tcl  Small picture of the placed design
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $build_dir/place.def

# Cells and macros, without the supply grid
save_image -width 640 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    $build_dir/place.png

# ============================================================================
# picture.tcl  Small picture of a placed or routed design
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
set layout  $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)
read_def $layout

# Cells and macros, without the supply grid
save_image -width 640 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    $picture

# ----------------------------------------------------------------------------
# congestion_map.tcl : routing congestion picture after the clock tree
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# The router's guides do not feed the picture's heat map, so the placement is
# routed globally again here on the same layers.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_FILE)

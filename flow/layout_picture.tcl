# ----------------------------------------------------------------------------
# layout_picture.tcl : picture of the routed design
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Wires, straps and fill are left out, so the picture shows the macros, the
# placed cells and the pins on the edges. Cells thinner than a pixel are not
# drawn, which sets the resolution.
save_image -resolution 0.25 \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_FILE)

# global route of a placed layout and its routing congestion over the cells, as a picture
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set_routing_layers -signal Metal1-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -allow_congestion -verbose
gui::set_heatmap Routing rebuild

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(LAYOUT_IMAGE)

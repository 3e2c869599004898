foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and pins, with only the top straps of the grid
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(LAYOUT_IMAGE)

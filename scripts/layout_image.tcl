set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $lef_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
set name [file rootname [file tail $::env(DEF)]]
set width 2000
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
file mkdir $::env(IMAGE_DIR)

# PLACEMENT
save_image -width $width \
    -display_option {Layers/Metal2 false} -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
    $::env(IMAGE_DIR)/$name.png

# DENSITY
gui::set_heatmap Placement rebuild
save_image -width $width \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_DIR)/${name}_density.png

# CONGESTION
# A placed design has no routes, so a quick global route on Metal1 to Metal5 gives the map; a routed one has them.
if {[info exists ::env(CONGESTION)]} {
    set_routing_layers -signal Metal1-Metal5
    global_route -allow_congestion
    gui::set_heatmap Routing rebuild
    save_image -width $width \
        -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {{Heat Maps/Routing Congestion} true} \
        $::env(IMAGE_DIR)/${name}_congestion.png
}

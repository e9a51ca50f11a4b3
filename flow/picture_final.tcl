# Small picture of the routed layout for the README: macros, cells and signal wires, no supply nets.
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $build_dir/final.def

save_image -width 640 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
    -display_option {Layers/Pad false} \
    $build_dir/final_layout.png

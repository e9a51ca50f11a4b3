# Pictures of the placed layout: cells and macros, placement density and estimated congestion.
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $build_dir/placed.def

set plain {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} { lappend plain [list Layers/$layer false] }
lappend plain {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}

proc picture {options file} {
    set words {}
    foreach option $options { lappend words -display_option $option }
    save_image -width 1400 {*}$words $file
}
picture $plain $build_dir/place_layout.png
picture [concat $plain {{{Heat Maps/Placement Density} true}}] $build_dir/place_density.png
picture [concat $plain {{{Heat Maps/Estimated Congestion (RUDY)} true}}] $build_dir/place_congestion.png

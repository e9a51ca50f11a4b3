# Reads the kit, then the design from $design_input: a netlist (.v) or a stage database (.odb).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)

# LIBRARIES
set liberty_files [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/fakeram_256x128.lib
foreach file $liberty_files { read_liberty $file }

# DESIGN
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    read_verilog $design_input
    link_design dmu
}

set_thread_count $::env(THREADS)

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*}

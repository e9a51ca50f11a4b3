# gatesyn tools/eco_synth.tcl OUT_NETLIST TOP SDC RTL_FILES..
# Synthesis of a patch module, with the libraries, cell choice and register policy of tools/synth.tcl.
lassign $argv out_netlist top sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# CELL CHOICE AND REGISTERS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# PATCH
set_thread_count 1
read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file
synthesize -effort high
write_netlist $out_netlist
report_cell_usage

# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# LIBRARIES
# The LVT sequential library comes first: it sets the units, and flops and clock gates stay LVT.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef

# CELL CHOICE
# Small x0p* cells crowd the lower metals. DFFHQx4 and the set-reset flop have no scan twin,
# and scan flops and latches come only from the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off logic checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_thread_count $::env(THREADS)
read_rtl -top dmu {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates of the RTL stay as written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out_dir/synth_stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# THRESHOLD MIX
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    switch -glob [get_property $cell ref_name] {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out_dir/synth_vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

set signoff $::env(POWER_SIGNOFF)
set out_file $::env(POWER_SPLIT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# READ
# The typical libraries, the sign-off layout, its typical parasitics and the
# workload activity that sign-off annotated on every pin.
foreach vt {RVT LVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
                  asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $signoff/power/macro0.lib
read_db $signoff/layout/final.odb

set spef $signoff/parasitics/TT.spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# The activity file fills an array in sign-off's own namespace.
namespace eval ::so {}
source $signoff/activity/activity.tcl

# REGISTERS
set registers {}
foreach inst [get_cells *] {
  if {[regexp {^(SDF[HL]|DFF[HL]|DHL|DLL)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 701 "no registers in $signoff/layout/final.odb"
}
set scene [sta::cmd_scene]
foreach inst $registers {
  set full($inst) [sta::instance_power $inst $scene]
}

# CLOCK PIN ALONE
# Every other signal pin of the registers keeps its duty and stops toggling, so
# the internal power left is that of the clock pin. The duties are all read
# before the first change, since a read after a change propagates the whole
# design's activity again.
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set quiet [expr {[llength $held] / 2}]

set table [open $out_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach inst $registers {
  set clock [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                      {*}[lrange $full($inst) 0 2] $clock] \t]
}
close $table
puts "POWER SPLIT [llength $registers] registers, $quiet pins held"

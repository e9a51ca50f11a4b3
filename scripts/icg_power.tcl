set activity_file $::env(ICG_ACTIVITY)
set out_file $::env(ICG_OUT)
set cell ICGx1_ASAP7_75t_L
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
set supply 0.7                          ;# V, the typical library's
set clock_slew 0.025                    ;# ns, about the leaf slew of the tree at TT
set gate_load 0.010                     ;# pF, a leaf buffer or a few flops
set clock_rates {clk 2.8011204 pclk 0.4} ;# transitions per ns at 0.714 and 5 ns

# CASE
# One gate alone, its clock pin driven at the leaf slew and its output loaded.
set netlist [file rootname $out_file].v
set stream [open $netlist w]
puts $stream "module icg_case (clk, enable, scan_en, gclk);
  input clk, enable, scan_en;
  output gclk;
  $cell u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
endmodule"
close $stream

read_liberty $lib
read_verilog $netlist
link_design icg_case
set_cmd_units -time ns -capacitance pF
set_input_transition $clock_slew [get_ports {clk enable scan_en}]
set_load $gate_load [get_ports gclk]
set gate [get_cells u_icg]
set scene [sta::cmd_scene]
set pin_cap [get_property [get_lib_pins */$cell/CLK] capacitance]

# GATES
# One gate for each enable of the probe's table, with the enable high in its
# share of the cycles and toggling at its own rate, and output pulses only
# while enabled. The cost is the gate's internal power and leakage and the
# clock pin that the tree above it charges. Its output net replaces the net
# that the tree drives today, so its switching is left out.
set stream [open $activity_file]
set header [split [gets $stream] \t]
foreach name {group index clock activity rises cycles} {
  set column($name) [lsearch -exact $header $name]
  if {$column($name) < 0} {
    error "no column $name in $activity_file"
  }
}
set table [open $out_file w]
puts $table "group\tindex\tclock\tshare\tenable_rate_per_ns\tinternal_w\tleakage_w\tclock_pin_w\tcost_w"
set count 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  foreach name {group index clock activity rises cycles} {
    set $name [lindex $fields $column($name)]
  }
  set clock_rate [dict get $clock_rates $clock]
  set enable_rate [expr {double($rises) / $cycles * $clock_rate}]
  set_power_activity -input_ports clk -density $clock_rate -duty 0.5
  set_power_activity -input_ports scan_en -density 0 -duty 0
  set_power_activity -input_ports enable -density $enable_rate -duty $activity
  set_power_activity -pins [get_pins u_icg/GCLK] -density [expr {$clock_rate * $activity}] \
    -duty [expr {0.5 * $activity}]
  lassign [sta::instance_power $gate $scene] internal switching leakage
  # pF, V and transitions per ns give mW, hence the factor to watts
  set clock_pin [expr {0.5 * $pin_cap * $supply * $supply * $clock_rate * 1e-3}]
  puts $table [join [list $group $index $clock $activity $enable_rate $internal $leakage $clock_pin \
                       [expr {$internal + $leakage + $clock_pin}]] \t]
  incr count
}
close $stream
close $table
if {$count == 0} {
  error "no enables in $activity_file"
}
puts "ICG POWER $cell: $count gates, clock pin $pin_cap pF"

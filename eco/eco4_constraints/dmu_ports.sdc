# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# PIXEL IN, WEST EDGE
set pixel_in [get_ports -filter "direction == input" s_pix_*]
set_input_delay {*}$core_outside -max 285 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 285 [get_ports s_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_pix_tready]

# PIXEL OUT, EAST EDGE
set pixel_out [get_ports -filter "direction == output" m_pix_*]
set_output_delay {*}$core_outside -max 320 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out
set_input_delay {*}$core_outside -max 320 [get_ports m_pix_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_pix_tready]

# FETCH STREAM, NORTH EDGE
set fetch_in [get_ports -filter "direction == input" s_fetch_*]
set_input_delay {*}$core_outside -max 355 $fetch_in
set_input_delay {*}$core_outside -min 0 $fetch_in
set_output_delay {*}$core_outside -max 355 [get_ports s_fetch_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_fetch_tready]

# CORE RESET
set_input_delay {*}$core_outside -max 320 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# APB, RESET AND INTERRUPT ON PCLK
set apb_in [concat [get_ports -filter "direction == input" apb_*] [get_ports presetn]]
set apb_out [concat [get_ports -filter "direction == output" apb_*] [get_ports irq]]
set_input_delay {*}$apb_outside -max 2500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
# The core takes presetn through a two-flop synchronizer of its own, so only the wire into it
# is bounded, to one core period after the pclk input delay (714 ps after 2500 ps). Hold is cut
# between the clocks in the clock constraints. The timing models leave this bound out (see dmu_models.sdc).
set_max_delay 3214 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
set_output_delay {*}$apb_outside -max 2500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# SCAN
# The last chain holds the pclk flops, so its ports are timed on pclk and the others on clk.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports scan_in\[$apb_chain\]]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports scan_out\[$apb_chain\]]]
set_input_delay {*}$core_outside -max 4000 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports scan_in\[$apb_chain\]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb_outside -max 4000 [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out\[$apb_chain\]]

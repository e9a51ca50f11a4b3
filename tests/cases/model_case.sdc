create_clock -name clk -period 500 [get_ports clk]
set_load 5 [all_outputs]
set_input_delay 100 -clock clk [get_ports data_in*]
set_output_delay 100 -clock clk [get_ports data_out*]

# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# RELEASE REGISTERS AND PORTS
# The patch's inputs come from release registers and APB port buffers, so about a
# fifth of each period is taken before them.
set_input_delay 150 -clock clk [get_ports {cdc_rst_n_local_qn ev_row_late_qn ev_weights_late_qn}]
set_input_delay 1000 -clock pclk [get_ports {apb_rst_n_local_qn apb_pready_qn apb_psel apb_penable apb_paddr*}]
set_input_delay 1000 -clock pclk [get_ports prdata_next_old*]
set_output_delay 1000 -clock pclk [get_ports prdata_next*]

# CROSSING
# As in the block's constraints: the Gray bits' wire to the synchronizers is bounded to one core period.
set_max_delay 714 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

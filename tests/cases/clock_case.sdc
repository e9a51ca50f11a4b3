create_clock -name clk -period 714 [get_ports clk]
set_max_transition 25 -clock_path [get_clocks clk]

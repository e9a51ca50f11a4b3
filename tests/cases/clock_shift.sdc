create_clock -name clk -period 10000 [get_ports clk]
set_max_transition 25 -clock_path [get_clocks clk]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK-PATH SLEW
# Held at the slow corner, 10 ps under the 60 ps that register clock pins may take at the typical one.
set_max_transition 50 -clock_path [get_clocks {clk pclk}]

# CROSSINGS
# Status levels reach the APB side through synchronizers, so only the wire is bounded, to one core period.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The configuration bus is held until its toggle has been synchronized, so only the wire is bounded, to one core period.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning (clk to pclk).
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between them has no meaning (pclk to clk).
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical timing view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

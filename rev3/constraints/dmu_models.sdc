# TIMING MODELS
# Read by the view and model-check scripts after the mode's constraints, never by the flow or
# sign-off. A Liberty arc relates a port to an edge of one clock and cannot carry a bound that
# ignores clock latency, so the models time presetn on pclk alone. Its bound into the core's
# synchronizer on clk (3125 ps from the port, in dmu_ports.sdc) stays in the hand-off constraints
# and is signed off inside the block.
set_false_path -from [get_ports presetn] -to [get_clocks clk]

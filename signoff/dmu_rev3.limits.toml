kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 instances

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7, M8 and M9 carry power

# SPEED GRADE
# Release 3.0 is the 1.6 GHz grade of release 2.0.2's function, cycle for cycle
# the same at the ports and pin for pin in the same outline. Only the core
# clock's period differs from the block's limits. Port delays stay where the SoC
# puts them, in absolute time.

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORTS

[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["s_pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_fetch_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["apb_*", "irq", "presetn"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_throughput_mpix_s"   # FIGURE throughput_mpix_s, sustained workload
min = 3190                           # two pixels a cycle at 1.6 GHz is 3200

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, worst beat, pixel in to pixel out
max = 11

[[goal]]
figure = "bench_throughput_hhl_mpix_s"  # FIGURE throughput_hhl_mpix_s, sink ready high, high, low
min = 1800                              # what the panel needs with blanking

# POWER AND AREA
# Release 2.0's bar of 78.0 mW at 2.8 Gpixel/s is 27.9 pJ a pixel. The grade
# keeps that energy a pixel at 3.2 Gpixel/s, and release 2.0's cell area.

[[goal]]
figure = "power_mw"                # workload activity of the locked bench
max = 89.0

[[goal]]
figure = "cell_area_um2"           # standard cells, spares and tie cells included
max = 14000

# OUTLINE
# Release 2.0.1's die, 274.428 x 228.960 um, frozen with the RTL of release 1.0.

[[goal]]
figure = "die_area_um2"
min = 62832
max = 62834

kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 instances

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7, M8 and M9 carry power

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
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
min = 2800

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, worst beat, pixel in to pixel out
max = 11

[[goal]]
figure = "bench_throughput_hhl_mpix_s"  # FIGURE throughput_hhl_mpix_s, sink ready high, high, low
min = 1800                              # what the panel needs with blanking

# OUTLINE
# Frozen with the RTL: die 274.428 x 228.960 um (core 270.108 x 224.640 um,
# 1.2:1 at 66% of standard cells and SRAMs). The outline does not move.

[[goal]]
figure = "die_area_um2"
min = 62832
max = 62834

# girona_ed: the eight-lane PAM4 error detector top level, holding eight ed_lane partitions.
kind = "block"
kit = "asap7"
cells = 54000                   # ceiling: twice the top's own estimate of 27,000 cells, lanes not counted

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% static-drop budget; each lane holds the other 1.0%

[routing]
top_layer = "M7"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

# core clock, 1.35 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.02222]

# forwarded receive clocks, one per lane, 830.08 MHz, asynchronous to all others
[[timing.clock]]
name = ["fwd_clk_*"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.03614]

# AHB-Lite fabric clock, 400 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clock, 100 MHz, shift mode only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# receive ports: data and valid change 150 ps to 480 ps after the lane's fwd_clk rises at the pin
[[timing.port]]
name = ["rx_data_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.150, 0.480]
against = "pin"

# AHB-Lite slave port on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# 64-bit valid/ready event stream on core_clk
[[timing.port]]
name = ["stream_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput: symbols checked by the slowest lane in each core cycle while its input never runs dry
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 48

# outline: eight lanes at 66% utilization with their channels and side margins, about 3.5 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 141400

# power of the workload run at TT, with each memory's clocks stopped in the cycles in which it is idle
[[goal]]
figure = "power_mw"
max = 150

# ed_lane: one receive lane of the Girona-ED error detector, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 74000                   # ceiling: twice the lane estimate of 37,000 cells

[limits]
ir_drop_pct = 1.0               # the lane's share of the 3% static-drop budget; the top, which also feeds the 20 memories, holds 2.0%

[routing]
top_layer = "M6"

# core clock, 1.35 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.02222]

# forwarded receive clock, 53.125 GBd / 64 = 830.08 MHz
[[timing.clock]]
name = ["fwd_clk"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.03614]

# scan shift clock, 100 MHz, shift mode only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# receive port: data and valid change 150 ps to 480 ps after fwd_clk rises at the pin
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.150, 0.480]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# outline: the frozen lane's placed cell area at 66% utilization, within the room that the block's 3.5 to 1
# outline leaves above the lanes for the ring's memories
[[goal]]
figure = "die_area_um2"
max = 7650

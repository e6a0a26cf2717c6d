kind = "block"
kit = "asap7"

# ceiling at twice the top's own estimate of 15,000 cells
cells = 30000

[limits]
# the 3% per rail is shared with the tiles, which have 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# filter output and ready at 65% of the period
[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "span_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# half the APB period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every port at half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained span workload, one figure per format
[[goal]]
figure = "bench_pixels_per_clock_packed8"
min = 15.0

[[goal]]
figure = "bench_pixels_per_clock_packed10"
min = 15.0

[[goal]]
figure = "bench_pixels_per_clock_planar10"
min = 15.0

# L1 return to the first pixel of that line without stall
[[goal]]
figure = "bench_return_latency_cycles"
max = 16

# outline fixed at RTL freeze: 353.457 by 271.890 um (1.3 : 1), from tiles
# at 58% starting utilization, 10 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 96102

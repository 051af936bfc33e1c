# DWC engine, 1,200 MHz speed grade (the LPDDR5X-9600 rate divided by eight),
# one flat level on the same layout as the 1,066 MHz grade, ASAP7
kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 3 mW in each SRAM at 1,066 MHz, scaled with the access rate to 1,200 MHz
[power]
macro_mw.fakeram_256x64 = 3.4

# core clock, 1,200 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# test clock, scan shift only
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# input stream, DMA buffer across the tile: the same wire and logic as at 1,066 MHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# output stream, adjacent pointwise engine: the same as at 1,066 MHz
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput, quarter mix: at most 10% over 152 / lanes cycles per output pixel
[[goal]]
figure = "throughput_ratio"
value = "bench_pixel_cycles * bench_lanes / 152"
max = 1.10

[[goal]]
figure = "bench_lanes"
min = 6
max = 10

# input beat that completes a window to its output beat, with no stalls: 20 cycles
# for a 3x3 window, plus one cycle for each further pass of that window (three
# passes at 5x5, six at 7x7, nine at 9x9); nothing is deducted for other lane
# groups. Worst over every output beat of the rows of row steps with input.
[[goal]]
figure = "bench_max_latency_3x3_cycles"
max = 20

[[goal]]
figure = "bench_max_latency_5x5_cycles"
max = 22

[[goal]]
figure = "bench_max_latency_7x7_cycles"
max = 25

[[goal]]
figure = "bench_max_latency_9x9_cycles"
max = 28

# the same bound for the bottom output rows of a frame, whose windows the last
# input beat of the frame completes, counted from that beat
[[goal]]
figure = "bench_max_bottom_latency_3x3_cycles"
max = 20

[[goal]]
figure = "bench_max_bottom_latency_5x5_cycles"
max = 22

[[goal]]
figure = "bench_max_bottom_latency_7x7_cycles"
max = 25

[[goal]]
figure = "bench_max_bottom_latency_9x9_cycles"
max = 28

# the outline frozen at RTL freeze: 236.736 x 157.824 um
[[goal]]
figure = "die_area_um2"
min = 37362
max = 37363

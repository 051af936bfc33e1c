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

# input beat to output beat, 3x3 window, less one cycle per further pass
[[goal]]
figure = "bench_latency_cycles"
max = 20

# the outline frozen at RTL freeze: 236.736 x 157.824 um
[[goal]]
figure = "die_area_um2"
min = 37362
max = 37363

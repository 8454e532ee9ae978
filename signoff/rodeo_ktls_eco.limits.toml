# Rodeo-KTLS block implementation specification: targets of a late change (ECO) on the signed-off layout, the same as the block's
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on the planned size: twice the 50,000 placed cells first planned

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry the chip grid

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge, TX DMA adjacent
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# north edge, AXI4-Lite on lite_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_aes128_gbps"
min = 25.0

[[goal]]
figure = "bench_aes256_gbps"
min = 17.9

[[goal]]
figure = "bench_aes256_first_beat_cycles"
max = 38

# outline fixed at RTL freeze: 56% starting utilization, width 1.09 times height (187.92 x 172.80 um)
[[goal]]
figure = "die_area_um2"
max = 32473

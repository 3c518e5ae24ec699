# Congestion isolation classifier, tall derivative: the production revision's limits (production stepping values from the start), in a 1:1.6 tall outline of the same area

kind = "block"
kit = "asap7"

# Ceiling on logic cells: twice the planned 50,000
cells = 100000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.090

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Traffic manager, adjacent to the north and south edges
[[timing.port]]
name = ["desc_*", "depth_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# Frame generator, across the die
[[timing.port]]
name = ["cim_*", "pause_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
load_ff = 10

# Neighbor's packet bus
[[timing.port]]
name = ["pass_in*", "pass_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Configuration ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Supply: 2 mW taken for each SRAM macro
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Line rate at 76-byte frames: 800 Gb/s / 768 b = 1.0417 G frames/s, 980.4 per 1,000 cycles
[[goal]]
figure = "bench_throughput_permille"
min = 981

# Slot reserved by the traffic manager's enqueue pipeline
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline: 1:1.6 tall at 53% utilization, the same area as the base (core 129.60 x 207.36 um, die 131.76 x 209.52 um)
[[goal]]
figure = "die_area_um2"
max = 27607

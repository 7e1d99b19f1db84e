# Fieldwren-CDA analysis engine: the specification's limits for the block.
kind = "block"
kit = "ihp-sg13g2"

# Planned size, corrected after synthesis at 16 lanes to about 96,000 cells;
# the ceiling is twice that.
cells = 192000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.138

# Core clock, 122.88 MHz (32 times the chip rate)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

# Register ring clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Samples from the down-converter
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Result stream to the host DMA block, ready included
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Slot throughput, scaled to the planned 32 correlator lanes
[[goal]]
figure = "slot_cycles_at_32_lanes"
value = "bench_slot_cycles + bench_search_cycles * (bench_lanes - 32) / 32"
max = 40000

# Outline fixed at RTL freeze: 2,546.88 x 1,829.52 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4660000

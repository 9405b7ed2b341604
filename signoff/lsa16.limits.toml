# paduasoy-LSA 16-lane derivative sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for the drop analysis, estimates
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 5.0

# functional clocks, also in memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# scan shift and capture at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# lane markers, PCS at the west edge
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["tbase_sync"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]

# result stream and fail flags, capture engine across the die
[[timing.port]]
name = ["res_*", "fail_flag*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.510]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func", "mbist"]
output_ns = [0.0, 1.25]

# TAP
[[timing.port]]
name = ["tms", "tdi", "trst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist"]
output_ns = [0.0, 9.0]

# every lane one marker each 32 cycles in each direction, nothing lost
[[goal]]
figure = "bench_marker_interval_cycles"
max = 32

[[goal]]
figure = "bench_lost_markers"
max = 0

# receive marker to east result port without contention
[[goal]]
figure = "bench_rx_to_result_cycles"
max = 10

# outline of the 16-lane synthesis: core at 53% starting utilization and 1.5:1, four-row margin
[[goal]]
figure = "die_area_um2"
min = 61706
max = 61826

# Prion-AGG sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # each rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry the switch grid

[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x128 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Functional interfaces
[[timing.port]]
name = ["blk_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["beat_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ts_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ts_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test interface, and every port while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_payload_gbps"
min = 102.4

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at RTL freeze: 291.6 x 194.4 um, 1.5:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 56688

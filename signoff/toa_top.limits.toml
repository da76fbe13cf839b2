# Dandelion-TOA block level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 24.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Functional port budgets
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["throttle_*"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["uplink_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Scan shift budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput of the workload run
[[goal]]
figure = "bench_offered_hits_per_cycle"
min = 1.8

[[goal]]
figure = "bench_lost_hits"
max = 0

# Outline at RTL freeze (4,037.76 x 1,916.46 um)
[[goal]]
figure = "die_area_um2"
max = 7738206

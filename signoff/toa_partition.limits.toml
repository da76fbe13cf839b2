# Dandelion-TOA link-group partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze (968.64 x 1,334.34 um)
[[goal]]
figure = "die_area_um2"
max = 1292496

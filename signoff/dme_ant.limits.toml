# Dornie-DME antenna partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_s2"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.52]

[[timing.clock]]
name = "clk_s4"
modes = ["func"]
period_ns = 34.78
uncertainty_ns = [0.05, 1.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Die area: outline at the specification's 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1365000

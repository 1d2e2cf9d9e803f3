# Dornie-DME top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "clk_smp"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_combined_per_kcycle"
min = 1000

# Die area: 2:1 outline of four partitions, two channels and the centre column
[[goal]]
figure = "die_area_um2"
max = 7300000

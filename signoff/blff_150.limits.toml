kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_tl"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_tl"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cor_out_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tl_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cavity_ksps"
min = 585.0

[[goal]]
figure = "die_area_um2"
max = 2445800

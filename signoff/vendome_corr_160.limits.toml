kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.188]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc_sample*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_fit_cycles"
max = 50000

[[goal]]
figure = "bench_block_cycles"
max = 5600

[[goal]]
figure = "die_area_um2"
max = 6522600

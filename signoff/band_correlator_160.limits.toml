kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_block_cycles"
max = 5600

[[goal]]
figure = "die_area_um2"
max = 1044400

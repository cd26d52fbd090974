include = ["signoff/band_correlator_160.limits.toml", "signoff/band_correlator.common.toml"]
design = "designs/band_correlator_160.json"

# the grade: clk_core at 6.25 ns in the design file and the constraints' variable
[[mode]]
name = "func"
sdc = ["constraints/band_correlator.func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/band_correlator.shift.sdc"]
vars = { CORE_PERIOD = "6.25" }

# the link ports: the partition takes 40% of the core period, the top 60% (3.750 ns)
[[timing.port]]
name = ["tap_*", "upd_*"]
modes = ["func"]
input_ns = [0.0, 3.750]
output_ns = [0.0, 3.750]

# workload power at the typical corner at 160 MHz: the standard grade's goal scaled by 160/137.5 (Power record)
[[goal]]
figure = "power_mw"
max = 21.5

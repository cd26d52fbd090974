include = ["signoff/band_correlator.limits.toml", "signoff/band_correlator.common.toml"]
design = "designs/band_correlator.json"

# the grade: clk_core at 7.272 ns in the design file and the constraints' variable
[[mode]]
name = "func"
sdc = ["constraints/band_correlator.func.sdc"]
vars = { CORE_PERIOD = "7.272" }

[[mode]]
name = "shift"
sdc = ["constraints/band_correlator.shift.sdc"]
vars = { CORE_PERIOD = "7.272" }

# the link ports: the partition takes 40% of the core period, the top 60% (4.363 ns)
[[timing.port]]
name = ["tap_*", "upd_*"]
modes = ["func"]
input_ns = [0.0, 4.363]
output_ns = [0.0, 4.363]

# workload power at the typical corner, about 10% below release 1.1 (Power record)
[[goal]]
figure = "power_mw"
max = 18.5

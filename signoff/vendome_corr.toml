include = ["signoff/vendome_corr.limits.toml", "signoff/vendome_corr.common.toml"]
design = "designs/vendome_corr.json"
patience = 3

# the grade: clk_core at 7.272 ns in the design file and the constraints' variable
[[mode]]
name = "func"
sdc = ["constraints/vendome_corr.func.sdc"]
vars = { CORE_PERIOD = "7.272" }

[[mode]]
name = "shift"
sdc = ["constraints/vendome_corr.shift.sdc"]
vars = { CORE_PERIOD = "7.272" }

# the partition, judged by its sign-off run of the same grade
[[macro]]
name = "band_correlator"
lef = "build/band_correlator/abstract/band_correlator.lef"
gds = "build/band_correlator/backend/final.gds"
lib = { slow = "build/band_correlator/abstract/band_correlator_slow.lib", typical = "build/band_correlator/abstract/band_correlator_typ.lib", fast = "build/band_correlator/abstract/band_correlator_fast.lib" }
report = "build/signoff/band_correlator/report.json"

# workload power at the typical corner, about 10% below release 1.1 (Power record)
[[goal]]
figure = "power_mw"
max = 92.0

include = ["signoff/vendome_corr_160.limits.toml", "signoff/vendome_corr.common.toml"]
design = "designs/vendome_corr_160.json"
patience = 3

# the grade: clk_core at 6.25 ns in the design file and the constraints' variable
[[mode]]
name = "func"
sdc = ["constraints/vendome_corr.func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/vendome_corr.shift.sdc"]
vars = { CORE_PERIOD = "6.25" }

# the partition, judged by its sign-off run of the same grade
[[macro]]
name = "band_correlator"
lef = "build/band_correlator/abstract/band_correlator.lef"
gds = "build/band_correlator/backend/final.gds"
lib = { slow = "build/band_correlator/abstract/band_correlator_slow.lib", typical = "build/band_correlator/abstract/band_correlator_typ.lib", fast = "build/band_correlator/abstract/band_correlator_fast.lib" }
report = "build/signoff/band_correlator_160/report.json"

# workload power at the typical corner at 160 MHz: the standard grade's goal scaled by 160/137.5 (Power record)
[[goal]]
figure = "power_mw"
max = 107.0

include = "signoff/vendome_corr.limits.toml"
design = "designs/vendome_corr.json"
patience = 3

[files]
synth = "build/vendome_corr/synth/netlist.v"
def = "build/vendome_corr/backend/final.def"
gds = "build/vendome_corr/backend/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vendome_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vendome_corr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "band_correlator"
lef = "build/band_correlator/abstract/band_correlator.lef"
gds = "build/band_correlator/backend/final.gds"
lib = { slow = "build/band_correlator/abstract/band_correlator_slow.lib", typical = "build/band_correlator/abstract/band_correlator_typ.lib", fast = "build/band_correlator/abstract/band_correlator_fast.lib" }

[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the reset is held inactive while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the layout flow after synthesis"

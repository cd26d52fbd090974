include = "signoff/vendome_corr.limits.toml"
name = "vendome_corr_eco1"
design = "designs/vendome_corr_eco1.json"
patience = 3

[files]
synth = "build/vendome_corr_eco1/synth/netlist.v"
def = "build/vendome_corr_eco1/backend/final.def"
gds = "build/vendome_corr_eco1/backend/final.gds"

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

# workload power at the typical corner, about 10% below release 1.1
[[goal]]
figure = "power_mw"
max = 92.0

# Each corner times and measures power with the restricted cell Liberty that the
# back end closes on (make kit), so that layout, views and sign-off read one
# library revision.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the reset is held inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released once, through the top's two-flop synchronizer, which drives all four partitions on the same edge"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset_adc.stage1", "u_reset_adc.stage2"]
modes = ["func"]
reason = "the sample reset is released once, through the top's two-flop synchronizer, so that every band numbers its samples alike"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
modes = ["func"]
reason = "the register-port reset is asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2"]
to = ["u_register_port.u_core_alive.stage1", "u_register_port.u_core_alive.stage2"]
modes = ["func"]
reason = "a core reset masks reg_ack at once, through a reset synchronizer in the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level", "u_reset_core.stage2", "u_reset_reg.stage2"]
reason = "the request and acknowledge levels of the register handshake, and each domain's reset state seen from the other, cross alone through two flops and are read only as synchronous levels"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address_hold", "u_register_port.write_hold", "u_register_port.write_data_hold", "u_register_port.read_data_core"]
reason = "the access words are held from before the request level turns until the acknowledge returns, and are loaded only on the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs are read only while scan_en is high in shift mode; in func the partitions' scan multiplexers, behind their abstract views, select functional data"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the layout flow after synthesis"

# The ECO starts at the routed top of release 1.2 and moves none of its cells.
[frozen]
start = "build/vendome_corr/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Cells that nothing reads once the changed registers take their new cones, as
# the ECO stage lists them (removed: lines of eco_changes.txt); make eco-layout
# stops if the two lists differ.
except = [
  "_20725_", "_21092_", "_21093_", "_21106_", "_21114_", "_21115_", "_21116_", "_21119_",
  "_21156_", "_21157_", "_21159_", "_21160_", "_21164_", "_21166_", "_30527_", "_30528_",
  "_30556_", "_30557_", "_30558_", "_30562_", "_30563_", "_30567_", "_30568_", "_30569_",
  "_30570_", "_30572_", "_30574_", "_30575_", "_30576_", "_30579_", "_30580_", "_30581_",
  "_30582_", "_30583_", "_30588_", "_30589_", "_30591_", "_30592_", "_30593_", "_30598_",
  "_30600_", "_30601_", "_30602_", "_30603_", "_30607_", "_30609_", "_30610_", "_30611_",
  "_30612_", "_30616_", "_30617_", "_30618_", "_30620_", "_30621_", "_30623_", "_30625_",
  "_30626_", "_30627_", "_30628_", "_30631_", "_30632_", "_30633_", "_30634_", "_30635_",
  "_30638_", "_30639_", "_30640_", "_30641_", "_30642_", "_30648_", "_30649_", "_30650_",
  "_30651_", "_30652_", "_30655_", "_30656_", "_30657_", "_30658_", "_30659_", "_30664_",
  "_30665_", "_30667_", "_30668_", "_30669_", "_30672_", "_30673_", "_30674_", "_30675_",
  "_30676_", "_30679_", "_30680_", "_30681_", "_30682_", "rebuffer8006", "rebuffer8017",
]
reason = "a functional ECO on the routed database of 1.2: ports, pins, outline and every placed cell of 1.2 stay, but for the cells that the changed cones leave unread"

# ECO figures, bounded in the ECO note
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 226
max = 360

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "nets_rerouted"
max = 1500

# two code lengths a band (as the top of 1.2), and record numbers across a drop and across each reset alone
[[extra_bench]]
top = "vendome_corr_tb"
files = [
  "build/vendome_corr_eco1/source/tb/correlator_model.sv",
  "build/vendome_corr_eco1/source/tb/channel_tracker.sv",
  "build/vendome_corr_eco1/source/tb/estimator_model.sv",
  "build/vendome_corr_eco1/source/tb/vendome_corr_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=code_lengths", "+test=record_numbers", "+test=number_resets"]

# the record numbering's faults, planted in the patched copy of the RTL that the bench reads
[[fault]]
patch = "tests/faults/record_number_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_number_kept_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_number_start.patch"
fails = "bench"

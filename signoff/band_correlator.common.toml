# Both grades of the partition: one layout, its memories, corners, crossings and tests.
# signoff/band_correlator.toml and signoff/band_correlator_160.toml add the grade.

[files]
synth = "build/band_correlator/synth/netlist.v"
def = "build/band_correlator/backend/final.def"
gds = "build/band_correlator/backend/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

[[timing.port]]
name = ["adc_sample*"]
modes = ["func"]
input_ns = [0.0, 14.648]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["upd_data[32]", "upd_data[33]", "upd_data[34]", "upd_data[35]", "upd_data[36]", "upd_data[37]", "upd_data[38]", "upd_data[39]", "upd_data[40]", "upd_data[41]", "upd_data[42]", "upd_data[43]", "upd_data[44]", "upd_data[45]", "upd_data[46]", "upd_data[47]", "upd_data[48]", "upd_data[49]", "upd_data[50]", "upd_data[51]"]
reason = "bits 51 to 32 of an update beat carry nothing in any message type, so the partition never reads them"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the reset is held inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_adc_reset.stage1", "u_adc_reset.stage2"]
modes = ["func"]
reason = "the sample reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.block_toggle", "u_capture.running"]
reason = "the block-ready toggle and the running level each cross alone through two flops; the toggle's level names the memory, so no second bit has to arrive with it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the layout flow after synthesis"

# A sample gap with all 20 channels past their first pass, so that every
# channel's skip flag is set and then used. The design's own runs stay as in
# release 1.2, whose workload gives the power figure.
[[extra_bench]]
top = "band_correlator_tb"
files = ["tb/correlator_model.sv", "tb/band_correlator_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gap_all_channels"]

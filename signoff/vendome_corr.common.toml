# Both grades of the top: one layout, its memories, corners, crossings and tests.
# signoff/vendome_corr.toml and signoff/vendome_corr_160.toml add the grade.

[files]
synth = "build/vendome_corr/synth/netlist.v"
def = "build/vendome_corr/backend/final.def"
gds = "build/vendome_corr/backend/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
from = ["u_register_port.request_level", "u_register_port.acknowledge_level", "u_register_port.u_core_running.q"]
reason = "the request and acknowledge levels of the register handshake, and the register side's running state seen from the core, cross alone through two flops and are read only as synchronous levels"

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

# Two adjacent channels a band with codes of different lengths, so that an
# end state stored with the other channel's code length fails its records.
# The design's own runs stay as in release 1.2, whose workload gives the
# power figure.
[[extra_bench]]
top = "vendome_corr_tb"
files = ["tb/correlator_model.sv", "tb/channel_tracker.sv", "tb/estimator_model.sv", "tb/vendome_corr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=code_lengths"]

# Resets of each domain in turn, with the record numbers and the ID checked
# after each. It runs here, and not among the design's runs, because with it
# those took up to 40 s of simulation together on a loaded machine. Every
# design run still checks the number of each record.
[[extra_bench]]
top = "vendome_corr_tb"
files = ["tb/correlator_model.sv", "tb/channel_tracker.sv", "tb/estimator_model.sv", "tb/vendome_corr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=number_resets"]

# the record numbering's faults
[[fault]]
patch = "tests/faults/record_number_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_number_kept_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_number_start.patch"
fails = "bench"

tests/unit/estimator.vlt
rtl/estimator_pkg.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.v
rtl/phase_table.sv
rtl/code_triangle.sv
rtl/product_multiplier.sv
rtl/parameter_update.sv
rtl/loop_filter.sv
rtl/multipath_estimator.sv
rtl/tap_merge.sv
rtl/prompt_alignment.sv
tests/unit/multipath_estimator_tb.sv

`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/multipath_estimator.sv" -match "*param_read_data*"
lint_off -rule UNUSEDSIGNAL -file "*/multipath_estimator.sv" -match "*settings*"
lint_off -rule UNUSEDSIGNAL -file "*/product_multiplier.sv" -match "*full*"
lint_off -rule UNUSEDPARAM -file "*/estimator_pkg.sv"
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"
lint_off -rule UNUSEDSIGNAL -file "*/prompt_alignment.sv"

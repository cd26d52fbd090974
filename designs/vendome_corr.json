{
  "top": "vendome_corr",
  "files": [
    "rtl/vendome_pkg.sv",
    "rtl/estimator_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sample_capture.sv",
    "rtl/block_crossing.sv",
    "rtl/sample_reader.sv",
    "rtl/update_fifo.sv",
    "rtl/channel_state.sv",
    "rtl/pass_scheduler.sv",
    "rtl/tap_sender.sv",
    "rtl/sample_phases.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_wipeoff.sv",
    "rtl/code_nco.sv",
    "rtl/code_generator.sv",
    "rtl/code_window.sv",
    "rtl/tap_accumulator.sv",
    "rtl/channel_datapath.sv",
    "rtl/band_correlator.sv",
    "rtl/phase_table.sv",
    "rtl/code_triangle.sv",
    "rtl/product_multiplier.sv",
    "rtl/parameter_update.sv",
    "rtl/loop_filter.sv",
    "rtl/tap_merge.sv",
    "rtl/prompt_alignment.sv",
    "rtl/multipath_estimator.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/fit_queue.sv",
    "rtl/update_transmitter.sv",
    "rtl/measurement_buffer.sv",
    "rtl/tap_receiver.sv",
    "rtl/merge_engine.sv",
    "rtl/vendome_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_adc",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vendome_corr_tb",
    "files": [
      "tb/correlator_model.sv",
      "tb/channel_tracker.sv",
      "tb/estimator_model.sv",
      "tb/vendome_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 26,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reassign",
      "+test=sign_pattern",
      "+test=prompt_limit",
      "+test=backpressure",
      "+test=phase_wrap",
      "+test=params",
      "+test=adc_stop",
      "+test=record_numbers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/estimator_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "band_correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vendome_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
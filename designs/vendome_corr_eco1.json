{
  "top": "vendome_corr",
  "files": [
    "build/vendome_corr_eco1/source/rtl/vendome_pkg.sv",
    "build/vendome_corr_eco1/source/rtl/estimator_pkg.sv",
    "build/vendome_corr_eco1/source/rtl/sync_2ff.sv",
    "build/vendome_corr_eco1/source/rtl/reset_sync.sv",
    "build/vendome_corr_eco1/source/rtl/clock_gate.sv",
    "build/vendome_corr_eco1/source/rtl/sram_1p_256x64.sv",
    "build/vendome_corr_eco1/source/rtl/sram_2p_256x32.sv",
    "build/vendome_corr_eco1/source/rtl/sample_capture.sv",
    "build/vendome_corr_eco1/source/rtl/block_crossing.sv",
    "build/vendome_corr_eco1/source/rtl/sample_reader.sv",
    "build/vendome_corr_eco1/source/rtl/update_fifo.sv",
    "build/vendome_corr_eco1/source/rtl/channel_state.sv",
    "build/vendome_corr_eco1/source/rtl/pass_scheduler.sv",
    "build/vendome_corr_eco1/source/rtl/tap_sender.sv",
    "build/vendome_corr_eco1/source/rtl/sample_phases.sv",
    "build/vendome_corr_eco1/source/rtl/carrier_nco.sv",
    "build/vendome_corr_eco1/source/rtl/carrier_wipeoff.sv",
    "build/vendome_corr_eco1/source/rtl/code_nco.sv",
    "build/vendome_corr_eco1/source/rtl/code_generator.sv",
    "build/vendome_corr_eco1/source/rtl/code_window.sv",
    "build/vendome_corr_eco1/source/rtl/tap_accumulator.sv",
    "build/vendome_corr_eco1/source/rtl/channel_datapath.sv",
    "build/vendome_corr_eco1/source/rtl/band_correlator.sv",
    "build/vendome_corr_eco1/source/rtl/phase_table.sv",
    "build/vendome_corr_eco1/source/rtl/code_triangle.sv",
    "build/vendome_corr_eco1/source/rtl/product_multiplier.sv",
    "build/vendome_corr_eco1/source/rtl/parameter_update.sv",
    "build/vendome_corr_eco1/source/rtl/loop_filter.sv",
    "build/vendome_corr_eco1/source/rtl/tap_merge.sv",
    "build/vendome_corr_eco1/source/rtl/prompt_alignment.sv",
    "build/vendome_corr_eco1/source/rtl/multipath_estimator.sv",
    "build/vendome_corr_eco1/source/rtl/register_port.sv",
    "build/vendome_corr_eco1/source/rtl/register_file.sv",
    "build/vendome_corr_eco1/source/rtl/fit_queue.sv",
    "build/vendome_corr_eco1/source/rtl/update_transmitter.sv",
    "build/vendome_corr_eco1/source/rtl/measurement_buffer.sv",
    "build/vendome_corr_eco1/source/rtl/tap_receiver.sv",
    "build/vendome_corr_eco1/source/rtl/merge_engine.sv",
    "build/vendome_corr_eco1/source/rtl/vendome_corr.sv"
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
      "build/vendome_corr_eco1/source/tb/correlator_model.sv",
      "build/vendome_corr_eco1/source/tb/channel_tracker.sv",
      "build/vendome_corr_eco1/source/tb/estimator_model.sv",
      "build/vendome_corr_eco1/source/tb/vendome_corr_tb.sv"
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
      "+test=adc_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/vendome_corr_eco1/source/tb/estimator_model.sv",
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

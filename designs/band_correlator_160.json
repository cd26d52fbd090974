{
  "top": "band_correlator",
  "files": [
    "rtl/vendome_pkg.sv",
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
    "rtl/band_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_adc",
      "period_ns": 24.414,
      "target_ns": 24.414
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
    }
  ],
  "bench": {
    "top": "band_correlator_tb",
    "files": [
      "tb/correlator_model.sv",
      "tb/band_correlator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=adc_reset",
      "+test=few_channels",
      "+test=first_dump",
      "+test=disable",
      "+test=adjacent_epochs",
      "+test=back_pressure",
      "+test=core_reset",
      "+test=long_block",
      "+test=held_block"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/correlator_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/band_correlator.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "flux_readout",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/memory_collar.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/beat_delay.sv",
    "rtl/sample_input.sv",
    "rtl/ramp_reference.sv",
    "rtl/phase_cordic.sv",
    "rtl/ramp_accumulator.sv",
    "rtl/flux_cordic.sv",
    "rtl/flux_unwrap.sv",
    "rtl/trigger_fit.sv",
    "rtl/event_divider.sv",
    "rtl/event_queue.sv",
    "rtl/event_output.sv",
    "rtl/partition_config.sv",
    "rtl/flux_partition.sv",
    "rtl/apb_bridge.sv",
    "rtl/capture_unit.sv",
    "rtl/clock_mux.sv",
    "rtl/core_bridge.sv",
    "rtl/event_fifo.sv",
    "rtl/event_merge.sv",
    "rtl/flux_egress.sv",
    "rtl/mbist_controller.sv",
    "rtl/sample_ingress.sv",
    "rtl/sync_bit.sv",
    "rtl/test_control.sv",
    "rtl/flux_readout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flux_readout_tb",
    "files": [
      "tb/flux_bench_pkg.sv",
      "tb/flux_readout_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_length",
      "+test=tuser",
      "+test=backpressure",
      "+test=host_access",
      "+test=mbist,status",
      "+test=capture",
      "+test=review,polarity",
      "+test=quadrants",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flux_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "flux_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flux_readout/config.mk",
    "sdc": [
      "constraints/flux_readout_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

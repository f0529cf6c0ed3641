{
  "top": "brx_engine",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_tables_pkg.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_stall_buffer.sv",
    "rtl/brx_sram_128x64.sv",
    "rtl/brx_sram_64x256.sv",
    "rtl/brx_nco.sv",
    "rtl/brx_derotator.sv",
    "rtl/brx_equalizer.sv",
    "rtl/brx_slicer.sv",
    "rtl/brx_carrier_pll.sv",
    "rtl/brx_lms_update.sv",
    "rtl/brx_tone_fft.sv",
    "rtl/brx_context_store.sv",
    "rtl/brx_burst_control.sv",
    "rtl/brx_ready_select.sv",
    "rtl/brx_output.sv",
    "rtl/brx_ring_node.sv",
    "rtl/brx_config.sv",
    "rtl/brx_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=workload +seed=1",
      "+test=gaps +case=workload +seed=2",
      "+test=malformed +case=malformed",
      "+test=backtoback +case=backtoback",
      "+test=ring +case=ring",
      "+test=saturate +case=saturate",
      "+test=resets +case=resets +seed=3",
      "+test=resets +case=resets +seed=4",
      "+test=resets +case=resets +seed=5",
      "+test=resets +case=resets +seed=6",
      "+test=ringstall +case=ring +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

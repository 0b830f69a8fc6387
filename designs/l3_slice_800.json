{
  "top": "l3_slice",
  "files": [
    "build/eco/src/rtl/l3_pkg.sv",
    "build/eco/src/rtl/l3_clock_gate.sv",
    "build/eco/src/rtl/l3_sram_tag.sv",
    "build/eco/src/rtl/l3_sram_data.sv",
    "build/eco/src/rtl/l3_sram_check.sv",
    "build/eco/src/rtl/l3_ecc_decode.sv",
    "build/eco/src/rtl/l3_repl.sv",
    "build/eco/src/rtl/l3_tag_array.sv",
    "build/eco/src/rtl/l3_data_array.sv",
    "build/eco/src/rtl/l3_bank_control.sv",
    "build/eco/src/rtl/l3_bank.sv",
    "rtl/l3_ring.sv",
    "rtl/l3_reset.sv",
    "rtl/l3_cfg.sv",
    "rtl/l3_ecc_encode.sv",
    "rtl/l3_fill_in.sv",
    "rtl/l3_rsp_out.sv",
    "rtl/l3_wb_out.sv",
    "rtl/l3_req_in.sv",
    "rtl/l3_queue.sv",
    "rtl/l3_fill_queue.sv",
    "rtl/l3_write_buffer.sv",
    "rtl/l3_counters.sv",
    "rtl/l3_arbiter.sv",
    "rtl/l3_miss_out.sv",
    "rtl/l3_inflight.sv",
    "rtl/l3_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l3_slice_tb",
    "files": [
      "build/eco/src/model/l3_model.sv",
      "build/eco/src/tb/l3_slice_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_core",
      "+test=latency_ring",
      "+test=miss_fill",
      "+test=writes",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=prefetch_flood",
      "+test=retries",
      "+test=fill_under_hits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/l3_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "l3_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l3_800.mk",
    "sdc": [
      "constraints/l3_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

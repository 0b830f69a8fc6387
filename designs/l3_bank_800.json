{
  "top": "l3_bank",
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
    "build/eco/src/rtl/l3_bank.sv"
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
    "top": "l3_bank_tb",
    "files": [
      "build/eco/src/tb/l3_bank_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "plusargs": [
      "+test=init",
      "+test=basic",
      "+test=tags",
      "+test=ecc",
      "+test=replacement",
      "+test=prefetch",
      "+test=retry",
      "+test=traffic",
      "+test=crowded",
      "+test=reset",
      "+test=promotion",
      "+test=promotion_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/l3_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l3_800.mk",
    "sdc": [
      "constraints/l3_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

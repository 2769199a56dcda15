{
  "top": "aalst_enc",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/lib/reset_tree.sv",
    "rtl/mem/sram_256x64.sv",
    "rtl/mem/sram_128x64.sv",
    "rtl/mem/regfile_64x64.sv",
    "rtl/ingress.sv",
    "rtl/hasher.sv",
    "rtl/head_table.sv",
    "rtl/match_lane.sv",
    "rtl/bank_xbar.sv",
    "rtl/selector.sv",
    "rtl/front_end.sv",
    "rtl/tokenizer.sv",
    "rtl/histogram.sv",
    "rtl/token_spill.sv",
    "rtl/ans_coder.sv",
    "rtl/axi_master.sv",
    "rtl/core_regs.sv",
    "rtl/reg_bridge.sv",
    "rtl/ahb_regs.sv",
    "rtl/ring_pipe.sv",
    "rtl/aalst_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aalst_enc_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_decoder_pkg.sv",
      "tb/tb_generator_pkg.sv",
      "tb/tb_clocks.sv",
      "tb/tb_stream_driver.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_monitor.sv",
      "tb/aalst_enc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +figures_only",
      "+test=worst",
      "+test=groups",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=bridge_reset",
      "+test=saturate",
      "+test=firmware",
      "+test=sweep",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aalst_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "first_pass_sustained_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

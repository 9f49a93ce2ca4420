{
  "top": "harbory_sre",
  "files": [
    "rtl/sre_bank_crossbar.sv",
    "rtl/sre_cdc.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_core_config.sv",
    "rtl/sre_decompressor.sv",
    "rtl/sre_fetch.sv",
    "rtl/sre_fill_writer.sv",
    "rtl/sre_log_bank.sv",
    "rtl/sre_regs.sv",
    "rtl/sre_release.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_skew_buffer.sv",
    "rtl/sre_sync.sv",
    "rtl/harbory_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "harbory_sre_tb",
    "files": [
      "tb/sre_ref_model.sv",
      "tb/sre_stimulus.sv",
      "tb/harbory_sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=latency",
      "+test=adversarial_fill +seed=3",
      "+test=starved_port +seed=5",
      "+test=fill_hold +seed=7",
      "+test=ring_format +seed=11",
      "+test=ahb_config +seed=13",
      "+test=core_reset +writes=odd +seed=17",
      "+test=core_reset +writes=even +seed=19",
      "+test=fabric_reset +seed=23",
      "+test=groups +seed=29"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sre_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

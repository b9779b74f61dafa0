{
  "top": "kva",
  "files": [
    "rtl/kva_pkg.sv",
    "rtl/kva_sync.sv",
    "rtl/kva_clock_gate.sv",
    "rtl/kva_sram_256x64.sv",
    "rtl/kva_rf_128x64.sv",
    "rtl/kva_lane.sv",
    "rtl/kva_bank.sv",
    "rtl/kva_alloc.sv",
    "rtl/kva_seq_cmd_queue.sv",
    "rtl/kva_seq_cmd_grow.sv",
    "rtl/kva_seq_cmd_release.sv",
    "rtl/kva_seq_cmd_drain.sv",
    "rtl/kva_seq_cmd.sv",
    "rtl/kva_cfg.sv",
    "rtl/kva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kva_tb",
    "files": [
      "model/kva_ref_pkg.sv",
      "tb/kva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=conflicts",
      "+test=coherence",
      "+test=cow",
      "+test=exhaust",
      "+test=counts",
      "+test=order",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kva_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/kva_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ForTER: A Forward Error Correction Scheme for Timing Error Resilience"
    ]
  }
}
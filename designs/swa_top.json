{
  "top": "swa_top",
  "files": [
    "rtl/swa_pkg.sv",
    "rtl/swa_sync.sv",
    "rtl/swa_reset_sync.sv",
    "rtl/swa_clock_gate.sv",
    "rtl/swa_clock_mux.sv",
    "rtl/swa_sram_128x64.sv",
    "rtl/swa_sram_256x64.sv",
    "rtl/swa_credit.sv",
    "rtl/swa_compactor.sv",
    "rtl/swa_bank_arbiter.sv",
    "rtl/swa_loader.sv",
    "rtl/swa_window.sv",
    "rtl/swa_mbist.sv",
    "rtl/swa_part.sv",
    "rtl/swa_regs.sv",
    "rtl/swa_config_sync.sv",
    "rtl/swa_status_sync.sv",
    "rtl/swa_fanout.sv",
    "rtl/swa_sequencer.sv",
    "rtl/swa_retime.sv",
    "rtl/swa_stagger.sv",
    "rtl/swa_bist_ctrl.sv",
    "rtl/swa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "swa_tb",
    "files": [
      "tb/swa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=latency",
      "+test=geometry",
      "+test=credits",
      "+test=stalls",
      "+test=core_reset,disable_reset_race",
      "+test=fabric_reset",
      "+test=registers",
      "+test=bist,bist_reset_race",
      "+test=bist_fault +fault=u_part5.u_halo1 +bridge=u_part3.u_bank2 +couple=u_halo0",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/swa_model.py",
  "macros": [
    "swa_part",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/swa_top.mk",
    "sdc": [
      "sdc/swa_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
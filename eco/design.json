{
  "top": "kaunas_rcb",
  "files": [
    "build/eco/src/rtl/rcb_pkg.sv",
    "build/eco/src/rtl/rcb_sync.sv",
    "build/eco/src/rtl/rcb_reset_sync.sv",
    "build/eco/src/rtl/rcb_clock_gate.sv",
    "build/eco/src/rtl/rcb_sram_128x64.sv",
    "build/eco/src/rtl/rcb_sram_64x64.sv",
    "build/eco/src/rtl/rcb_ahb_regs.sv",
    "build/eco/src/rtl/rcb_core_ctrl.sv",
    "build/eco/src/rtl/rcb_rep_sched.sv",
    "build/eco/src/rtl/rcb_beat_walk.sv",
    "build/eco/src/rtl/rcb_pos_cfg.sv",
    "build/eco/src/rtl/rcb_pos_part.sv",
    "build/eco/src/rtl/rcb_pos_gen.sv",
    "build/eco/src/rtl/rcb_addr_ctrl.sv",
    "build/eco/src/rtl/rcb_addr_lane.sv",
    "build/eco/src/rtl/rcb_place.sv",
    "build/eco/src/rtl/rcb_beat_queue.sv",
    "build/eco/src/rtl/rcb_xbar.sv",
    "build/eco/src/rtl/rcb_bank_rmw.sv",
    "build/eco/src/rtl/rcb_uci_bank.sv",
    "build/eco/src/rtl/rcb_uci_path.sv",
    "build/eco/src/rtl/rcb_out_fifo.sv",
    "build/eco/src/rtl/rcb_drain.sv",
    "build/eco/src/rtl/rcb_store.sv",
    "build/eco/src/rtl/kaunas_rcb.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kaunas_rcb_tb",
    "files": [
      "build/eco/src/tb/models/sram_report_pkg.sv",
      "build/eco/src/tb/models/fakeregfile_128x64.sv",
      "build/eco/src/tb/models/fakeregfile_64x64.sv",
      "build/eco/src/tb/rcb_case_pkg.sv",
      "build/eco/src/tb/kaunas_rcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qm",
      "+test=uci",
      "+test=split",
      "+test=harq",
      "+test=saturation",
      "+test=backpressure +seed=7",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kaunas_rcb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.212",
      "3GPP TS 38.214",
      "3GPP TS 38.211",
      "AMBA 3 AHB-Lite Protocol Specification"
    ]
  }
}

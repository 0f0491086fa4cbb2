{
  "top": "rru_top",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/lib/rru_clock_gate.sv",
    "rtl/lib/rru_reset_sync.sv",
    "rtl/lib/rru_sram_128x64.sv",
    "rtl/lib/rru_sram_64x64.sv",
    "rtl/lib/rru_sync.sv",
    "rtl/rru_bank_input.sv",
    "rtl/rru_bank_context.sv",
    "rtl/rru_bank_loop.sv",
    "rtl/rru_bank_segment_table.sv",
    "rtl/rru_bank_rotate.sv",
    "rtl/rru_bank_output.sv",
    "rtl/rru_bank.sv",
    "rtl/rru_reset.sv",
    "rtl/rru_ingress.sv",
    "rtl/rru_dispatch.sv",
    "rtl/rru_post.sv",
    "rtl/rru_return.sv",
    "rtl/rru_merge.sv",
    "rtl/rru_egress.sv",
    "rtl/rru_retire.sv",
    "rtl/rru_counters.sv",
    "rtl/rru_regs.sv",
    "rtl/rru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rru_tb",
    "files": [
      "tb/rru_model.sv",
      "tb/rru_traffic.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop",
      "+test=drops",
      "+test=framing",
      "+test=stalls",
      "+test=retire",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rru_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rru_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rru_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "rdu",
  "files": [
    "rtl/rdu.sv",
    "rtl/rdu_adder.sv",
    "rtl/rdu_clock_gate.sv",
    "rtl/rdu_column.sv",
    "rtl/rdu_decode.sv",
    "rtl/rdu_issue.sv",
    "rtl/rdu_regs.sv",
    "rtl/rdu_reset_sync.sv",
    "rtl/rdu_result.sv",
    "rtl/rdu_sram.sv",
    "rtl/rdu_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_axi",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdu_tb",
    "files": [
      "model/rdu_model.sv",
      "tb/rdu_scoreboard.sv",
      "tb/rdu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resend",
      "+test=tracker",
      "+test=framing",
      "+test=stall",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=meeting",
      "+test=unaligned"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rdu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdu_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

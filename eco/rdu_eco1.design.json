{
  "top": "rdu",
  "files": [
    "build/eco1/source/rtl/rdu.sv",
    "build/eco1/source/rtl/rdu_adder.sv",
    "build/eco1/source/rtl/rdu_clock_gate.sv",
    "build/eco1/source/rtl/rdu_column.sv",
    "build/eco1/source/rtl/rdu_decode.sv",
    "build/eco1/source/rtl/rdu_issue.sv",
    "build/eco1/source/rtl/rdu_regs.sv",
    "build/eco1/source/rtl/rdu_reset_sync.sv",
    "build/eco1/source/rtl/rdu_result.sv",
    "build/eco1/source/rtl/rdu_sram.sv",
    "build/eco1/source/rtl/rdu_tracker.sv"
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
      "build/eco1/source/model/rdu_model.sv",
      "build/eco1/source/tb/rdu_scoreboard.sv",
      "build/eco1/source/tb/rdu_tb.sv"
    ],
    "inc": [
      "build/eco1/source/tb"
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
  "model": "build/eco1/source/model/rdu_model.sv",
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

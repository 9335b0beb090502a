{
  "top": "mou",
  "files": [
    "build/error_capture/src/rtl/mou_sync.sv",
    "build/error_capture/src/rtl/mou_reset_sync.sv",
    "build/error_capture/src/rtl/mou_clock_gate.sv",
    "build/error_capture/src/rtl/mou_sram_2p.sv",
    "build/error_capture/src/rtl/mou_ingress.sv",
    "build/error_capture/src/rtl/mou_scoreboard.sv",
    "build/error_capture/src/rtl/mou_issue.sv",
    "build/error_capture/src/rtl/mou_completion.sv",
    "build/error_capture/src/rtl/mou_response.sv",
    "build/error_capture/src/rtl/mou_write_pool.sv",
    "build/error_capture/src/rtl/mou_reorder.sv",
    "build/error_capture/src/rtl/mou_fill.sv",
    "build/error_capture/src/rtl/mou_counters.sv",
    "build/error_capture/src/rtl/mou_error_capture.sv",
    "build/error_capture/src/rtl/mou_apb.sv",
    "build/error_capture/src/rtl/mou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mou_tb",
    "files": [
      "build/error_capture/src/tb/mou_tb.sv"
    ],
    "inc": [
      "build/error_capture/src/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=workload +seed=3",
      "+test=turnaround +seed=4",
      "+test=latency +seed=5 +flood",
      "+test=tokens +seed=6",
      "+test=errors +seed=7",
      "+test=backpressure +seed=8",
      "+test=apb +seed=9",
      "+test=core_reset +seed=10",
      "+test=apb_reset +seed=11",
      "+test=reset_min +seed=12",
      "+test=random +seed=2 +interleave=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mou_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mou",
  "files": [
    "rtl/mou_sync.sv",
    "rtl/mou_reset_sync.sv",
    "rtl/mou_clock_gate.sv",
    "rtl/mou_sram_2p.sv",
    "rtl/mou_ingress.sv",
    "rtl/mou_scoreboard.sv",
    "rtl/mou_issue.sv",
    "rtl/mou_completion.sv",
    "rtl/mou_response.sv",
    "rtl/mou_write_pool.sv",
    "rtl/mou_reorder.sv",
    "rtl/mou_fill.sv",
    "rtl/mou_counters.sv",
    "rtl/mou_apb.sv",
    "rtl/mou.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mou_tb",
    "files": ["tb/mou_tb.sv"],
    "inc": ["tb"],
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
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

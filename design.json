{
  "top": "doq",
  "files": [
    "rtl/fakeregfile_64x64.sv",
    "rtl/doq_sram_64x64.sv",
    "rtl/doq_clock_gate.sv",
    "rtl/doq_config.sv",
    "rtl/doq_insert.sv",
    "rtl/doq_queue.sv",
    "rtl/doq_scoreboard.sv",
    "rtl/doq_result.sv",
    "rtl/doq_capture.sv",
    "rtl/doq_issue.sv",
    "rtl/doq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.30, "target_ns": 1.30}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "doq_tb",
    "files": ["tb/doq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/interface.rst",
  "model": "model/doq_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/doq_func.sdc"]},
  "goal": {"figure": "bench_insert_stall_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

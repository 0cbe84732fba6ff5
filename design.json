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
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke +seed=1", "+test=smoke +seed=2", "+test=order +seed=1",
                 "+test=release +seed=1", "+test=config +seed=1", "+test=insert +seed=1",
                 "+test=bank +seed=1", "+test=reset_ports +seed=1", "+test=reset_min +seed=1",
                 "+test=reset_alone +seed=1", "+test=tags +seed=1", "+test=workload +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "model/doq_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/doq_func.sdc"]},
  "goal": {"figure": "bench_insert_stall_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

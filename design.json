{
  "top": "tvsr_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tvsr_tb",
    "files": ["tb/tvsr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=malformed +seed=5",
      "+test=commit +seed=6",
      "+test=drain",
      "+test=width",
      "+test=underrun +seed=7",
      "+test=fullscale",
      "+test=params +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tvsr_model.py",
  "macros": ["fakeregfile_128x64", "tvsr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/tvsr_top.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

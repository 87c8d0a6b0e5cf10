{
  "top": "tvsr_tile",
  "files": [
    "rtl/tvsr_icg.sv",
    "rtl/tvsr_tile.sv",
    "rtl/tvsr_tile_fidelity.sv",
    "rtl/tvsr_tile_multiplier.sv",
    "rtl/tvsr_tile_pixel.sv",
    "rtl/tvsr_tile_weight.sv",
    "rtl/tvsr_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tvsr_tb",
    "files": [
      "rtl/tvsr_apb.sv",
      "rtl/tvsr_cfg.sv",
      "rtl/tvsr_est_buf.sv",
      "rtl/tvsr_feeder.sv",
      "rtl/tvsr_feeder_filter.sv",
      "rtl/tvsr_network.sv",
      "rtl/tvsr_sched.sv",
      "rtl/tvsr_seq.sv",
      "rtl/tvsr_sram_128x64.sv",
      "rtl/tvsr_sync2.sv",
      "rtl/tvsr_unpack.sv",
      "rtl/tvsr_top.sv",
      "tb/tvsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.gen_stage[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_core +seed=2",
      "+test=commit +seed=6",
      "+test=fullscale",
      "+test=params +seed=8",
      "+test=reset_both +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tvsr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tvsr_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

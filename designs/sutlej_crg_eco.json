{
  "top": "sutlej_crg",
  "files": ["build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/part/*.sv", "build/eco/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sutlej_crg_tb",
    "files": ["build/eco/src/tb/crg_ref_model.sv", "build/eco/src/tb/sutlej_crg_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency+clear_and_repeat",
      "+test=same_bank",
      "+test=banks",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start",
      "+test=power",
      "+test=bist",
      "+test=drop_seen"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/crg_ref_model.sv",
  "macros": ["crg_part", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sutlej_crg_eco/setup.tcl",
    "sdc": ["constraints/sutlej_crg/func.sdc"]
  },
  "goal": {"figure": "bench_enq_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

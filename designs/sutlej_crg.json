{
  "top": "sutlej_crg",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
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
    "files": ["tb/crg_ref_model.sv", "tb/sutlej_crg_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency+clear_and_repeat+sweep_width",
      "+test=same_bank+two_bank_rate",
      "+test=banks",
      "+test=backpressure+large_counts",
      "+test=registers",
      "+test=resets+tms_reset",
      "+test=reset_transfer+abandoned_access",
      "+test=random_start",
      "+test=power",
      "+test=bist+bist_no_credit",
      "+test=drop_seen+hot_queue_latency+tap_update_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/crg_ref_model.sv",
  "macros": ["crg_part", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sutlej_crg/setup.tcl",
    "sdc": ["constraints/sutlej_crg/func.sdc"]
  },
  "goal": {"figure": "bench_enq_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

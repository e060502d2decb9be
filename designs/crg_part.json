{
  "top": "crg_part",
  "files": ["rtl/common/crg_regfile_wrap.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sutlej_crg_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/common/crg_clamp.sv",
      "rtl/common/crg_icg.sv",
      "rtl/common/crg_ram_wrap.sv",
      "rtl/common/crg_sync2.sv",
      "rtl/common/crg_tap_flop.sv",
      "rtl/top/*.sv",
      "tb/crg_ref_model.sv",
      "tb/sutlej_crg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency+sweep_width",
      "+test=same_bank+two_bank_rate",
      "+test=banks",
      "+test=backpressure+large_counts",
      "+test=registers",
      "+test=resets+tms_reset",
      "+test=reset_transfer+abandoned_access",
      "+test=random_start",
      "+test=power",
      "+test=bist+bist_no_credit",
      "+test=hot_queue_latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/crg_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/crg_part/setup.tcl",
    "sdc": ["constraints/crg_part/func.sdc"]
  },
  "goal": {"figure": "bench_enq_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

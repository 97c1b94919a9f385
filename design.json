{
  "top": "carambola_ipa",
  "files": [
    "rtl/ipa_clock_gate.v",
    "rtl/ipa_sync.v",
    "rtl/ipa_reset_sync.v",
    "rtl/ipa_sram_64x64.v",
    "rtl/ipa_sram_128x64.v",
    "rtl/ipa_stream_in.v",
    "rtl/ipa_sobel.v",
    "rtl/ipa_bin_lane.v",
    "rtl/ipa_xbar.v",
    "rtl/ipa_bank.v",
    "rtl/ipa_merge_drain.v",
    "rtl/ipa_merge_engine.v",
    "rtl/ipa_merge.v",
    "rtl/ipa_select.v",
    "rtl/ipa_record_queue.v",
    "rtl/ipa_core_counters.v",
    "rtl/ipa_ahb_regs.v",
    "rtl/carambola_ipa.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "carambola_ipa_tb",
    "files": ["tb/carambola_ipa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=frame_errors",
      "+test=flat_after_busy",
      "+test=conflicts",
      "+test=noise",
      "+test=late_updates",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipa_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

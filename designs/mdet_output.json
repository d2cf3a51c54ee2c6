{
  "top": "mdet_output",
  "files": [
    "rtl/mdet_clock_gate.v",
    "rtl/mdet_sync.v",
    "rtl/mdet_timeline.v",
    "rtl/mdet_chain_const.v",
    "rtl/mdet_chain.v",
    "rtl/mdet_llr.v",
    "rtl/mdet_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "reset_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdet_tb",
    "files": [
      "rtl/mdet_context.v",
      "rtl/mdet_engine.v",
      "rtl/mdet_group.v",
      "rtl/mdet_input.v",
      "rtl/mdet_lane.v",
      "rtl/mdet_list.v",
      "rtl/mdet_regs.v",
      "rtl/mdet_select.v",
      "rtl/mdet_seq.v",
      "rtl/mdet_sort.v",
      "rtl/mdet_sram_coef.v",
      "rtl/mdet_sram_vec.v",
      "rtl/mdet_timer.v",
      "rtl/mdet_feed.v",
      "rtl/mdet_distribute.v",
      "rtl/mdet.v",
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=outliers",
      "+test=pass2",
      "+test=bankswitch",
      "+test=framing",
      "+test=reset",
      "+test=apb +case=qam16",
      "+test=gaps +case=pass2 +gaps=30 +seed=1",
      "+test=gaps +case=bankswitch +gaps=20 +seed=2",
      "+test=gaps +case=framing +gaps=25 +seed=3"
    ],
    "instance": "dut.output_stage"
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdet_output.mk",
    "sdc": [
      "constraints/mdet_output.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ORVD-Trellis based MIMO Detection (Auras, Leupers, Ascheid), Section IV"
    ]
  }
}

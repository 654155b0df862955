{
  "top": "zaniah",
  "files": [
    "@SRC@/rtl/zs_clock_gate.v",
    "@SRC@/rtl/zs_sram.v",
    "@SRC@/rtl/zs_config.v",
    "@SRC@/rtl/zs_regs.v",
    "@SRC@/rtl/zs_pilot.v",
    "@SRC@/rtl/zs_ingress.v",
    "@SRC@/rtl/zs_egress.v",
    "@SRC@/rtl/zs_smooth_filter.v",
    "@SRC@/rtl/zs_cancel_lane.v",
    "@SRC@/rtl/zs_corr_lane.v",
    "@SRC@/rtl/zs_lane.v",
    "@SRC@/rtl/zs_selector.v",
    "@SRC@/rtl/zs_sequencer.v",
    "@SRC@/rtl/zaniah.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "lite_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zaniah_tb",
    "files": [
      "@SRC@/tb/zaniah_tb.sv"
    ],
    "inc": [],
    "data": [
      "@SRC@/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=@SRC@/tests/cases",
      "+test=cases +cases=@SRC@/tests/cases",
      "+test=backpressure +seed=1 +cases=@SRC@/tests/cases",
      "+test=backpressure +seed=2 +cases=@SRC@/tests/cases",
      "+test=review +cases=@SRC@/tests/cases",
      "+test=config +cases=@SRC@/tests/cases",
      "+test=resets +cases=@SRC@/tests/cases",
      "+test=drop_count +cases=@SRC@/tests/cases",
      "+test=drop_full +cases=@SRC@/tests/cases",
      "+test=overlap +cases=@SRC@/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "@SRC@/model/zaniah_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bundle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211"
    ]
  }
}
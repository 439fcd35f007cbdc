{
  "top": "margao_etm",
  "files": [
    "rtl/etm_sync.sv",
    "rtl/etm_reset_sync.sv",
    "rtl/etm_clock_gate.sv",
    "rtl/etm_table_ram.sv",
    "rtl/etm_delay_ram.sv",
    "rtl/etm_input.sv",
    "rtl/etm_cordic.sv",
    "rtl/etm_shaper.sv",
    "rtl/etm_halfband.sv",
    "rtl/etm_fracdelay.sv",
    "rtl/etm_requantizer.sv",
    "rtl/etm_dwa.sv",
    "rtl/etm_iq_delay.sv",
    "rtl/etm_ahb_slave.sv",
    "rtl/etm_channel.sv",
    "rtl/etm_config.sv",
    "rtl/margao_etm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "margao_etm_tb",
    "files": [
      "tb/margao_etm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=align +case=align",
      "+test=delay_change +case=delay_change",
      "+test=reset_core +case=resets",
      "+test=reset_bus +case=resets",
      "+test=commit +case=commit",
      "+test=ahb +case=extremes",
      "+test=extremes +case=extremes",
      "+test=random +case=random +seed=7",
      "+test=random +case=random +seed=2",
      "+test=rewrite +case=rewrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/margao_etm_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Regularized Fast Hartley Transform, chapter 7, sections 7.2 (Accuracy Considerations) and 7.4 (CORDIC Approach)"
    ]
  }
}

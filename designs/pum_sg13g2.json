{
  "top": "almere_pum",
  "files": [
    "rtl/pum_pkg.sv",
    "rtl/pum_compare_exchange.sv",
    "rtl/pum_clock_gate.sv",
    "rtl/pum_tie_pair.sv",
    "rtl/pum_sync.sv",
    "rtl/pum_reset_sync.sv",
    "rtl/pum_framer.sv",
    "rtl/pum_sort_network.sv",
    "rtl/pum_median.sv",
    "rtl/pum_eta_smoother.sv",
    "rtl/pum_area_multiply.sv",
    "rtl/pum_delay_line.sv",
    "rtl/pum_subtract.sv",
    "rtl/pum_regs.sv",
    "rtl/pum_apb_bridge.sv",
    "rtl/almere_pum.sv"
  ],
  "inc": [],
  "defines": [
    "PUM_BUILD=3"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pum_tb",
    "files": [
      "tb/pum_tb_model.sv",
      "tb/pum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=mask_workload +pclk_ns=20.0",
      "+test=framing +then=events +pclk_ns=20.0",
      "+test=saturation +then=mask_saturation +pclk_ns=20.0",
      "+test=registers +then=mask_window +pclk_ns=20.0",
      "+test=weights +pclk_ns=20.0",
      "+test=resets +then=mask_resets +pclk_ns=20.0",
      "+test=reset_min +pclk_ns=20.0",
      "+test=test_mode +pclk_ns=20.0",
      "+test=counters +then=mask_all +pclk_ns=20.0",
      "+test=weights +seed=2 +pclk_ns=20.0",
      "+test=resets +seed=2 +pclk_ns=20.0",
      "+test=reset_min +seed=2 +pclk_ns=20.0"
    ],
    "defines": [
      "PUM_BUILD=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pum_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sg13g2/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 14
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

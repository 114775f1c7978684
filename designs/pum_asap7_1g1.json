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
    "PUM_BUILD=2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "+test=workload +then=mask_workload +period_ns=0.9 +pclk_ns=5.0",
      "+test=framing +then=events +period_ns=0.9 +pclk_ns=5.0",
      "+test=saturation +then=mask_saturation +period_ns=0.9 +pclk_ns=5.0",
      "+test=registers +then=mask_window +period_ns=0.9 +pclk_ns=5.0",
      "+test=weights +period_ns=0.9 +pclk_ns=5.0",
      "+test=resets +then=mask_resets +period_ns=0.9 +pclk_ns=5.0",
      "+test=reset_min +period_ns=0.9 +pclk_ns=5.0",
      "+test=test_mode +period_ns=0.9 +pclk_ns=5.0",
      "+test=counters +then=mask_all +period_ns=0.9 +pclk_ns=5.0",
      "+test=weights +seed=2 +period_ns=0.9 +pclk_ns=5.0",
      "+test=resets +seed=2 +period_ns=0.9 +pclk_ns=5.0",
      "+test=reset_min +seed=2 +period_ns=0.9 +pclk_ns=5.0"
    ],
    "defines": [
      "PUM_BUILD=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pum_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7_1g1/config.mk",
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

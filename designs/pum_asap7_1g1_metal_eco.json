{
  "top": "almere_pum",
  "files": [
    "build/metal_eco/source/rtl/pum_pkg.sv",
    "build/metal_eco/source/rtl/pum_compare_exchange.sv",
    "build/metal_eco/source/rtl/pum_clock_gate.sv",
    "build/metal_eco/source/rtl/pum_tie_pair.sv",
    "build/metal_eco/source/rtl/pum_sync.sv",
    "build/metal_eco/source/rtl/pum_reset_sync.sv",
    "build/metal_eco/source/rtl/pum_framer.sv",
    "build/metal_eco/source/rtl/pum_sort_network.sv",
    "build/metal_eco/source/rtl/pum_median.sv",
    "build/metal_eco/source/rtl/pum_eta_smoother.sv",
    "build/metal_eco/source/rtl/pum_area_multiply.sv",
    "build/metal_eco/source/rtl/pum_delay_line.sv",
    "build/metal_eco/source/rtl/pum_subtract.sv",
    "build/metal_eco/source/rtl/pum_regs.sv",
    "build/metal_eco/source/rtl/pum_apb_bridge.sv",
    "build/metal_eco/source/rtl/almere_pum.sv"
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
      "build/metal_eco/source/tb/pum_tb_model.sv",
      "build/metal_eco/source/tb/pum_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal_eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=mask_workload +cases=build/metal_eco/source/tests/cases +period_ns=0.9 +pclk_ns=5.0",
      "+test=framing +then=events +cases=build/metal_eco/source/tests/cases +period_ns=0.9 +pclk_ns=5.0",
      "+test=saturation +then=mask_saturation +cases=build/metal_eco/source/tests/cases +period_ns=0.9 +pclk_ns=5.0",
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
  "model": "build/metal_eco/source/model/pum_model.py",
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

{
  "top": "alanya_stx",
  "files": [
    "rtl/common/*.sv",
    "rtl/site/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "regport_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "regport_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alanya_stx_tb",
    "files": [
      "tb/stx_site_model.sv",
      "tb/stx_formatter_model.sv",
      "tb/stx_merger_model.sv",
      "tb/alanya_stx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=march",
      "+test=backpressure",
      "+test=registers",
      "+test=protocol",
      "+test=resets",
      "+test=reset_min",
      "+test=table_depth",
      "+test=bank_rows",
      "+test=march +seed=2",
      "+test=backpressure +seed=2",
      "+test=reset_min +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/stx_site_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "stx_site"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/alanya_stx/config.mk",
    "sdc": [
      "constraints/alanya_stx.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

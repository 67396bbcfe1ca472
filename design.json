{
  "top": "nefta_pcu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "prst_n",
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
    "top": "nefta_pcu_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/fixtures"
    ],
    "seconds": 22,
    "plusargs": [
      "+test=workload",
      "+test=stalls +gaps=25 +backpressure=25 +edge_stalls +seed=7",
      "+test=tables",
      "+test=regamma_edges",
      "+test=backlight",
      "+test=zones",
      "+test=reset_pixel",
      "+test=reset_pixel +gaps=20 +backpressure=30 +seed=4",
      "+test=reset_fabric +fabric_first",
      "+test=short_blank",
      "+test=protocol",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nefta_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nefta_pcu/setup.tcl",
    "sdc": [
      "constraints/nefta_pcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

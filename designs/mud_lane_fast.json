{
  "top": "mud_lane",
  "files": [
    "rtl/mud_pkg_fast.sv",
    "rtl/lane_tables_pkg.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sram_512x64.sv",
    "rtl/lane_multiply.sv",
    "rtl/lane_sine.sv",
    "rtl/lane_intake.sv",
    "rtl/lane_dechirp.sv",
    "rtl/lane_fft.sv",
    "rtl/lane_search.sv",
    "rtl/lane_cancel.sv",
    "rtl/lane_ctrl.sv",
    "rtl/mud_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_lane",
    "files": [
      "tests/lane/tb_lane.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=lane_workload",
      "+case=lane_users",
      "+case=lane_stop",
      "+case=lane_reset",
      "+case=lane_trailing",
      "+case=lane_tags",
      "+case=lane_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mud_lane/config.mk",
    "sdc": [
      "constraints/fast/mud_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mud_top",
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
    "rtl/mud_lane.sv",
    "rtl/mud_sync.sv",
    "rtl/mud_sram_64x64.sv",
    "rtl/mud_sram_256x32.sv",
    "rtl/mud_spine_relay.sv",
    "build/fast/src/rtl/mud_dispatch.sv",
    "rtl/mud_matcher.sv",
    "rtl/mud_tracker.sv",
    "rtl/mud_result_fifo.sv",
    "rtl/mud_reg_port.sv",
    "build/fast/src/rtl/mud_regs.sv",
    "build/fast/src/rtl/mud_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_tb",
    "files": [
      "build/fast/src/tb/mud_tb_pkg.sv",
      "build/fast/src/tb/mud_tb_case_pkg.sv",
      "build/fast/src/tb/mud_tb.sv"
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
      "+test=workload",
      "+test=sf_sweep",
      "+test=busy_channel",
      "+test=unmatched",
      "+test=halfstep",
      "+test=silence",
      "+test=backpressure",
      "+test=reg_traffic",
      "+test=framing",
      "+test=reset_alone",
      "+test=reset_min +seed=3",
      "+test=lane_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "mud_lane",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mud_top/config.mk",
    "sdc": [
      "constraints/fast/mud_top.func.sdc"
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

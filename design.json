{
  "top": "srch",
  "files": [
    "rtl/srch_pkg.sv",
    "rtl/srch_sram_512x64.sv",
    "rtl/srch_sram_256x48.sv",
    "rtl/srch_sram_256x64.sv",
    "rtl/srch_sram_256x32.sv",
    "rtl/srch_icg.sv",
    "rtl/srch_sync.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_capture.sv",
    "rtl/srch_code_lfsr.sv",
    "rtl/srch_code.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_array.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_accum.sv",
    "rtl/srch_groups.sv",
    "rtl/srch_peaks.sv",
    "rtl/srch_report.sv",
    "rtl/srch_sched.sv",
    "rtl/srch_cfg.sv",
    "rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.36,
      "target_ns": 17.36
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_tb",
    "files": [
      "tb/srch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=searches",
      "+test=tdscdma",
      "+test=gap",
      "+test=errors",
      "+test=wrap",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=wide",
      "+test=timers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step1_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

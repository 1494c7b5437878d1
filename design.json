{
  "top": "vamos_mud",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/vamos_intake.sv",
    "rtl/vamos_est_booth.sv",
    "rtl/vamos_est_csa.sv",
    "rtl/vamos_est_square.sv",
    "rtl/vamos_est_lane.sv",
    "rtl/vamos_est_power.sv",
    "rtl/vamos_est.sv",
    "rtl/vamos_seq.sv",
    "rtl/vamos_branch.sv",
    "rtl/vamos_bmu.sv",
    "rtl/vamos_acs.sv",
    "rtl/vamos_soft.sv",
    "rtl/vamos_regs.sv",
    "rtl/vamos_ahb.sv",
    "rtl/vamos_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.993,
      "target_ns": 6.993
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "vamos_mud_tb",
    "files": [
      "tb/vamos_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=overflow",
      "+test=framing",
      "+test=gain",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vamos_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vamos_mud.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "pce_top",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_mul.sv",
    "rtl/pce_sqrt.sv",
    "rtl/pce_recip.sv",
    "rtl/pce_bnd.sv",
    "rtl/pce_rot.sv",
    "rtl/pce_rf.sv",
    "rtl/pce_lbuf.sv",
    "rtl/pce_tctl.sv",
    "rtl/pce_tile.sv",
    "rtl/pce_cgate.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_sram.sv",
    "rtl/pce_feeder.sv",
    "rtl/pce_writer.sv",
    "rtl/pce_scaler.sv",
    "rtl/pce_seq.sv",
    "rtl/pce_axil.sv",
    "rtl/pce_cdc.sv",
    "rtl/pce_regs.sv",
    "rtl/pce_pass.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_top_tb",
    "files": [
      "model/pce_model_pkg.sv",
      "tb/pce_tb_pkg.sv",
      "tb/pce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulo",
      "+test=updates",
      "+test=axi",
      "+test=stalls",
      "+test=strobes",
      "+test=framing",
      "+test=numeric",
      "+test=resets",
      "+test=irq",
      "+test=coldstart +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=coldstart +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pce_model_pkg.sv",
  "macros": [
    "pce_tile",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pce_top/config.mk",
    "sdc": [
      "constraints/pce_top.sdc"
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

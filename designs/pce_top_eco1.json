{
  "top": "pce_top",
  "files": [
    "build/eco1/rtl/pce_pkg.sv",
    "build/eco1/rtl/pce_mul.sv",
    "build/eco1/rtl/pce_sqrt.sv",
    "build/eco1/rtl/pce_recip.sv",
    "build/eco1/rtl/pce_bnd.sv",
    "build/eco1/rtl/pce_rot.sv",
    "build/eco1/rtl/pce_rf.sv",
    "build/eco1/rtl/pce_lbuf.sv",
    "build/eco1/rtl/pce_tctl.sv",
    "build/eco1/rtl/pce_tile.sv",
    "build/eco1/rtl/pce_cgate.sv",
    "build/eco1/rtl/pce_sync.sv",
    "build/eco1/rtl/pce_sram.sv",
    "build/eco1/rtl/pce_feeder.sv",
    "build/eco1/rtl/pce_writer.sv",
    "build/eco1/rtl/pce_scaler.sv",
    "build/eco1/rtl/pce_seq.sv",
    "build/eco1/rtl/pce_axil.sv",
    "build/eco1/rtl/pce_cdc.sv",
    "build/eco1/rtl/pce_regs.sv",
    "build/eco1/rtl/pce_pass.sv",
    "build/eco1/rtl/pce_top.sv"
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
      "build/eco1/tb/pce_tb_pkg.sv",
      "build/eco1/tb/pce_top_tb.sv"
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

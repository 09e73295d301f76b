{
  "top": "pce_tile",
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
    "rtl/pce_sync.sv"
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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pce_tile/config.mk",
    "sdc": [
      "constraints/pce_tile.sdc"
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

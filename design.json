{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu.sv",
    "rtl/dmu_apb.sv",
    "rtl/dmu_cdc.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_coef.sv",
    "rtl/dmu_colbasis.sv",
    "rtl/dmu_fetch.sv",
    "rtl/dmu_interp.sv",
    "rtl/dmu_mac.sv",
    "rtl/dmu_out.sv",
    "rtl/dmu_pix_in.sv",
    "rtl/dmu_sram_256x128.sv",
    "rtl/dmu_store.sv",
    "rtl/dmu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/dmu_model.sv",
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lateness",
      "+test=load",
      "+test=records",
      "+test=config",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dmu_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

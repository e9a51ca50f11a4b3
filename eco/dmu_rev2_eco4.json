{
  "top": "dmu",
  "files": [
    "build/dmu_rev2_eco4/src/rtl/dmu_pkg.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_apb.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_cdc.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_clock_gate.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_coef.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_colbasis.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_fetch.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_interp.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_mac.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_out.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_pix_in.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_sram_256x128.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_store.sv",
    "build/dmu_rev2_eco4/src/rtl/dmu_sync.sv"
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
      "build/dmu_rev2_eco4/src/tb/models/fakeram_256x128.sv",
      "build/dmu_rev2_eco4/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/dmu_rev2_eco4/src/tb/dmu_model.sv",
      "build/dmu_rev2_eco4/src/tb/dmu_tb.sv"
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
      "+test=resets +then=reset_power_up,apb_reset_waiting +limit_ns=1000000",
      "+test=reset_sweep +then=reset_handshake +limit_ns=1000000",
      "+test=late_count",
      "+test=loaded_irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dmu_rev2_eco4/src/tb/dmu_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "eco/eco4_constraints/dmu_func.sdc"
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

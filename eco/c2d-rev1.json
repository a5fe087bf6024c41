{
  "top": "c2d",
  "files": [
    "build/rev1/src/rtl/c2d_sync.sv",
    "build/rev1/src/rtl/c2d_reset_sync.sv",
    "build/rev1/src/rtl/c2d_clock_gate.sv",
    "build/rev1/src/rtl/c2d_sram_512x32.sv",
    "build/rev1/src/rtl/c2d_sram_1024x8.sv",
    "build/rev1/src/rtl/c2d_tie.sv",
    "build/rev1/src/rtl/c2d_regs.sv",
    "build/rev1/src/rtl/c2d_cfg_sync.sv",
    "build/rev1/src/rtl/c2d_raygen.sv",
    "build/rev1/src/rtl/c2d_recip.sv",
    "build/rev1/src/rtl/c2d_project.sv",
    "build/rev1/src/rtl/c2d_distort.sv",
    "build/rev1/src/rtl/c2d_bilinear.sv",
    "build/rev1/src/rtl/c2d_occlusion.sv",
    "build/rev1/src/rtl/c2d_out.sv",
    "build/rev1/src/rtl/c2d_row_cache.sv",
    "build/rev1/src/rtl/c2d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "c2d_tb",
    "files": [
      "build/rev1/src/tb/c2d_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/rev1/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/rev1/src/tests/cases",
      "+test=lead_limit +seed=2 +cases=build/rev1/src/tests/cases",
      "+test=frames +cases=build/rev1/src/tests/cases",
      "+test=core_reset +cases=build/rev1/src/tests/cases",
      "+test=fabric_reset +cases=build/rev1/src/tests/cases",
      "+test=commit +cases=build/rev1/src/tests/cases",
      "+test=random +seed=3 +cases=build/rev1/src/tests/cases",
      "+test=occlusion +cases=build/rev1/src/tests/cases",
      "+test=edges +cases=build/rev1/src/tests/cases",
      "+test=ahb +cases=build/rev1/src/tests/cases",
      "+test=same_edge +cases=build/rev1/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev1/src/model/c2d_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/c2d_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "c2d",
  "files": [
    "rtl/c2d_sync.sv",
    "rtl/c2d_reset_sync.sv",
    "rtl/c2d_clock_gate.sv",
    "rtl/c2d_sram_512x32.sv",
    "rtl/c2d_sram_1024x8.sv",
    "rtl/c2d_tie.sv",
    "rtl/c2d_regs.sv",
    "rtl/c2d_cfg_sync.sv",
    "rtl/c2d_raygen.sv",
    "rtl/c2d_recip.sv",
    "rtl/c2d_project.sv",
    "rtl/c2d_distort.sv",
    "rtl/c2d_bilinear.sv",
    "rtl/c2d_occlusion.sv",
    "rtl/c2d_out.sv",
    "rtl/c2d_row_cache.sv",
    "rtl/c2d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "tb/c2d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=lead_limit +seed=2",
      "+test=frames",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=commit",
      "+test=random +seed=3",
      "+test=occlusion",
      "+test=edges",
      "+test=ahb",
      "+test=same_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/c2d_model.py",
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

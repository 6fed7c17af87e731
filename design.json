{
  "top": "gsq_top",
  "files": [
    "rtl/gsq_sram_256x64.sv",
    "rtl/gsq_sram_64x64.sv",
    "rtl/gsq_sram_256x32.sv",
    "rtl/gsq_icg.sv",
    "rtl/gsq_sync.sv",
    "rtl/gsq_rst_sync.sv",
    "rtl/gsq_dma_in.sv",
    "rtl/gsq_parser.sv",
    "rtl/gsq_state.sv",
    "rtl/gsq_varray.sv",
    "rtl/gsq_multiplier.sv",
    "rtl/gsq_xform_lane.sv",
    "rtl/gsq_xform.sv",
    "rtl/gsq_light_lane.sv",
    "rtl/gsq_light.sv",
    "rtl/gsq_outq.sv",
    "rtl/gsq_ahb.sv",
    "rtl/gsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.575,
      "target_ns": 7.575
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
      "sync": true
    }
  ],
  "bench": {
    "top": "gsq_tb",
    "files": [
      "tb/gsq_ahb_sva.sv",
      "tb/gsq_stream_sva.sv",
      "tb/gsq_latency_sva.sv",
      "tb/gsq_parser_sva.sv",
      "tb/gsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=b2b",
      "+test=fifth",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=state",
      "+test=budget",
      "+test=bufend",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_sweep +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gsq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/gsq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

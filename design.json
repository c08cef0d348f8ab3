{
  "top": "keelson_ilf",
  "files": [
    "rtl/ilf_pkg.sv",
    "rtl/ilf_bs_pkg.sv",
    "rtl/ilf_filter_pkg.sv",
    "rtl/ilf_buf_pkg.sv",
    "rtl/ilf_clock_gate.sv",
    "rtl/ilf_sync.sv",
    "rtl/ilf_reset_sync.sv",
    "rtl/ilf_sram_256x256.sv",
    "rtl/ilf_sram_2048x39.sv",
    "rtl/ilf_sram_64x256.sv",
    "rtl/ilf_sram_256x128.sv",
    "rtl/ilf_apb_bridge.sv",
    "rtl/ilf_registers.sv",
    "rtl/ilf_bs_compare.sv",
    "rtl/ilf_bs_rules.sv",
    "rtl/ilf_boundary_strength.sv",
    "rtl/ilf_edge_decision.sv",
    "rtl/ilf_luma_line.sv",
    "rtl/ilf_luma_filter.sv",
    "rtl/ilf_chroma_filter.sv",
    "rtl/ilf_sao.sv",
    "rtl/ilf_buf_input.sv",
    "rtl/ilf_buf_pass.sv",
    "rtl/ilf_buf_pack.sv",
    "rtl/ilf_buf_above.sv",
    "rtl/ilf_buf_sao.sv",
    "rtl/ilf_edge_scheduler.sv",
    "rtl/ilf_ctu_buffer.sv",
    "rtl/keelson_ilf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keelson_ilf_tb",
    "files": [
      "model/ilf_model_pkg.sv",
      "tb/ilf_tb_pkg.sv",
      "tb/keelson_ilf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=slices",
      "+test=sao",
      "+test=wide",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=idle",
      "+test=apb_reset +seed=3 +core_period_ns=27"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilf_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/keelson_ilf_func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266, Versatile video coding, clause 8.8"
    ]
  }
}

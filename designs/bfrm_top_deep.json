{
  "top": "bfrm_top_deep",
  "files": [
    "rtl/bfrm_sync2.sv",
    "rtl/bfrm_rst_sync.sv",
    "rtl/bfrm_clk_gate.sv",
    "rtl/bfrm_bit_align.sv",
    "rtl/bfrm_lane_framer.sv",
    "rtl/bfrm_lane_cfg_receive.sv",
    "rtl/bfrm_eb_write.sv",
    "rtl/bfrm_lane_side.sv",
    "rtl/bfrm_clk_loss.sv",
    "rtl/bfrm_lane_cfg_send.sv",
    "rtl/bfrm_eb_read.sv",
    "rtl/bfrm_lane_core.sv",
    "rtl/bfrm_lane_pair.sv",
    "rtl/bfrm_ahb_slave.sv",
    "rtl/bfrm_regfile.sv",
    "rtl/bfrm_cfg_hclk.sv",
    "rtl/bfrm_cfg_core.sv",
    "rtl/bfrm_sts_core.sv",
    "rtl/bfrm_sts_hclk.sv",
    "rtl/bfrm_host_if.sv",
    "rtl/bfrm_dsk_lane.sv",
    "rtl/bfrm_dsk_writer.sv",
    "rtl/bfrm_dsk_ram.sv",
    "rtl/bfrm_dsk_ctrl.sv",
    "rtl/bfrm_dsk_reader.sv",
    "rtl/bfrm_col_slice.sv",
    "rtl/bfrm_serializer.sv",
    "rtl/bfrm_frame_pos.sv",
    "rtl/bfrm_descrambler.sv",
    "rtl/bfrm_b1.sv",
    "rtl/bfrm_defect.sv",
    "rtl/bfrm_lof.sv",
    "rtl/bfrm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.80376,
      "target_ns": 0.80376
    },
    {
      "port": "lane_clk_0",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_1",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_2",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_3",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_4",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_5",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_6",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_7",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_8",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_9",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_10",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_11",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_12",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_13",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_14",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "lane_clk_15",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "BFRM_TOP_DEEP": "1"
  },
  "bench": {
    "top": "bfrm_top_deep_tb",
    "files": [
      "tb/bfrm_top_deep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=inservice",
      "+test=skew",
      "+test=late_mark",
      "+test=rowlen",
      "+test=los_lof",
      "+test=clock_stop",
      "+test=b1_bypass",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=wander"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeregfile_128x64",
    "bfrm_lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfrm_top_deep/settings.tcl",
    "sdc": [
      "constraints/flow/bfrm_top.sdc"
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

{
  "top": "bfrm_lane_pair",
  "files": [
    "rtl/bfrm_sync2.sv",
    "rtl/bfrm_rst_sync.sv",
    "rtl/bfrm_bit_align.sv",
    "rtl/bfrm_lane_framer.sv",
    "rtl/bfrm_lane_cfg_receive.sv",
    "rtl/bfrm_eb_write.sv",
    "rtl/bfrm_lane_side.sv",
    "rtl/bfrm_clk_loss.sv",
    "rtl/bfrm_lane_cfg_send.sv",
    "rtl/bfrm_eb_read.sv",
    "rtl/bfrm_lane_core.sv",
    "rtl/bfrm_lane_pair.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfrm_top_tb",
    "files": [
      "rtl/bfrm_clk_gate.sv",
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
      "rtl/bfrm_top.sv",
      "tb/bfrm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane_pair_0",
    "plusargs": [
      "+test=workload",
      "+test=inservice",
      "+test=skew +seed=3",
      "+test=rowlen",
      "+test=los_lof",
      "+test=clock_stop",
      "+test=b1_bypass",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=wander",
      "+test=slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfrm_lane_pair/settings.tcl",
    "sdc": [
      "constraints/flow/bfrm_lane_pair.sdc"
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

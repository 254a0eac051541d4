{
  "top": "rwc_channel",
  "files": [
    "rtl/common/rwc_clk_gate.sv",
    "rtl/common/rwc_clk_mux.sv",
    "rtl/common/rwc_clk_or.sv",
    "rtl/common/rwc_rst_sync.sv",
    "rtl/common/rwc_sync.sv",
    "rtl/channel/rwc_async_fifo.sv",
    "rtl/channel/rwc_channel.sv",
    "rtl/channel/rwc_clk_ratemux.sv",
    "rtl/channel/rwc_fifo_reset.sv",
    "rtl/channel/rwc_link_rx.sv",
    "rtl/channel/rwc_link_tx.sv",
    "rtl/channel/rwc_snoop_queue.sv",
    "rtl/channel/rwc_tracker.sv",
    "rtl/channel/rwc_tx_skid.sv",
    "rtl/channel/rwc_wdata_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_full",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rwc_tb",
    "files": [
      "rtl/mem/rwc_sram_data.sv",
      "rtl/mem/rwc_sram_sf.sv",
      "rtl/mem/rwc_sram_tag.sv",
      "rtl/mem/rwc_sram_xlat.sv",
      "rtl/top/rwc_bank.sv",
      "rtl/top/rwc_bank_ack.sv",
      "rtl/top/rwc_bank_replay.sv",
      "rtl/top/rwc_bank_resp.sv",
      "rtl/top/rwc_bank_sfmerge.sv",
      "rtl/top/rwc_bank_snoop.sv",
      "rtl/top/rwc_bank_wb.sv",
      "rtl/top/rwc_cfg_decode.sv",
      "rtl/top/rwc_clk_root.sv",
      "rtl/top/rwc_fabric_port.sv",
      "rtl/top/rwc_miss_engine.sv",
      "rtl/top/rwc_miss_put.sv",
      "rtl/top/rwc_rd_xbar.sv",
      "rtl/top/rwc_req_xbar.sv",
      "rtl/top/rwc_secded_dec.sv",
      "rtl/top/rwc_secded_enc.sv",
      "rtl/top/rwc_top.sv",
      "rtl/top/rwc_top_fifo.sv",
      "rtl/top/rwc_top_rr_arb.sv",
      "rtl/top/rwc_xlat.sv",
      "tb/rwc_tb_pkg.sv",
      "tb/rwc_host.sv",
      "tb/rwc_router.sv",
      "tb/rwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=latency",
      "+test=directed",
      "+test=races",
      "+test=snoops",
      "+test=mixed",
      "+test=mixed +seed=2 +half",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rwc_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rwc_channel/settings.tcl",
    "sdc": [
      "constraints/rwc_channel_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

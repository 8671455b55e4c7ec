{
  "top": "dalkeith_ibuf",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_sync.sv",
    "rtl/ibuf_sync_reset.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_clock_mux.sv",
    "rtl/ibuf_lane_store.sv",
    "rtl/ibuf_cell_bank.sv",
    "rtl/ibuf_link_ram.sv",
    "rtl/ibuf_lane_write.sv",
    "rtl/ibuf_lane_read.sv",
    "rtl/ibuf_lane.sv",
    "rtl/ibuf_deskew.sv",
    "rtl/ibuf_descramble.sv",
    "rtl/ibuf_decode.sv",
    "rtl/ibuf_fcs.sv",
    "rtl/ibuf_classify.sv",
    "rtl/ibuf_packer.sv",
    "rtl/ibuf_port.sv",
    "rtl/ibuf_cell_write.sv",
    "rtl/ibuf_alloc.sv",
    "rtl/ibuf_link.sv",
    "rtl/ibuf_queue.sv",
    "rtl/ibuf_admit.sv",
    "rtl/ibuf_pause.sv",
    "rtl/ibuf_egress.sv",
    "rtl/ibuf_buffer.sv",
    "rtl/ibuf_ahb.sv",
    "rtl/ibuf_regs.sv",
    "rtl/dalkeith_ibuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rxclk[0]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[1]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[2]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[3]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[4]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[5]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[6]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[7]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[8]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[9]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[10]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[11]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[12]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[13]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[14]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
    },
    {
      "port": "rxclk[15]",
      "period_ns": 6.3993,
      "target_ns": 6.3993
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
      "sync": true
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalkeith_ibuf_tb",
    "files": [
      "tb/ibuf_model.sv",
      "tb/dalkeith_ibuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=align",
      "+test=errors",
      "+test=admission",
      "+test=race",
      "+test=regs",
      "+test=latency",
      "+test=lanes",
      "+test=late_refusal",
      "+test=refusal_grant",
      "+test=identity_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ibuf_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

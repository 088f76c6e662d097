{
  "top": "aardwolf_jam",
  "files": [
    "rtl/jam_sync.sv",
    "rtl/jam_reset_sync.sv",
    "rtl/jam_icg.sv",
    "rtl/jam_clk_mux.sv",
    "rtl/jam_rf_32x46.sv",
    "rtl/jam_ram_256x64.sv",
    "rtl/jam_ram_256x32.sv",
    "rtl/jam_txclk.sv",
    "rtl/jam_mailbox_core.sv",
    "rtl/jam_ahb.sv",
    "rtl/jam_regs.sv",
    "rtl/jam_rx_front.sv",
    "rtl/jam_rx_fifo.sv",
    "rtl/jam_matcher.sv",
    "rtl/jam_xtrack.sv",
    "rtl/jam_tx_edit.sv",
    "rtl/jam_tx_fifo.sv",
    "rtl/jam_lane.sv",
    "rtl/jam_ledger.sv",
    "rtl/jam_credit.sv",
    "rtl/aardwolf_jam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx_clk_a",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "rx_clk_b",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "tx_ref",
      "period_ns": 1.17647,
      "target_ns": 1.17647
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
      "active": "low"
    },
    {
      "port": "rx_rst_a_n",
      "active": "low"
    },
    {
      "port": "rx_rst_b_n",
      "active": "low"
    },
    {
      "port": "tx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "aardwolf_jam_tb",
    "files": [
      "tb/jam_tb_pkg.sv",
      "tb/jam_ref_pkg.sv",
      "tb/jam_port_pkg.sv",
      "tb/aardwolf_jam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fc32",
      "+test=recovery",
      "+test=ledger",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=rate",
      "+test=regs +then=test_mode",
      "+test=random +seed=6",
      "+test=hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/jam_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fc64.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

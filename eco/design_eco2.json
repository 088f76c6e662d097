{
  "top": "aardwolf_jam",
  "files": [
    "build/eco2/src/rtl/jam_sync.sv",
    "build/eco2/src/rtl/jam_reset_sync.sv",
    "build/eco2/src/rtl/jam_icg.sv",
    "build/eco2/src/rtl/jam_clk_mux.sv",
    "build/eco2/src/rtl/jam_rf_32x46.sv",
    "build/eco2/src/rtl/jam_ram_256x64.sv",
    "build/eco2/src/rtl/jam_ram_256x32.sv",
    "build/eco2/src/rtl/jam_txclk.sv",
    "build/eco2/src/rtl/jam_mailbox_core.sv",
    "build/eco2/src/rtl/jam_ahb.sv",
    "build/eco2/src/rtl/jam_regs.sv",
    "build/eco2/src/rtl/jam_rx_front.sv",
    "build/eco2/src/rtl/jam_rx_fifo.sv",
    "build/eco2/src/rtl/jam_matcher.sv",
    "build/eco2/src/rtl/jam_xtrack.sv",
    "build/eco2/src/rtl/jam_tx_edit.sv",
    "build/eco2/src/rtl/jam_tx_fifo.sv",
    "build/eco2/src/rtl/jam_lane.sv",
    "build/eco2/src/rtl/jam_ledger.sv",
    "build/eco2/src/rtl/jam_credit.sv",
    "build/eco2/src/rtl/aardwolf_jam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/eco2/src/tb/jam_tb_pkg.sv",
      "build/eco2/src/tb/jam_ref_pkg.sv",
      "build/eco2/src/tb/jam_port_pkg.sv",
      "build/eco2/src/tb/aardwolf_jam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fc32",
      "+test=recovery",
      "+test=ledger",
      "+test=reset_core +then=overflow_eco",
      "+test=reset_ahb +then=trig_mute",
      "+test=reset_rx",
      "+test=reset_tx +then=overflow_w1c",
      "+test=rate",
      "+test=regs +then=test_mode",
      "+test=random +seed=6",
      "+test=hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/jam_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/1250/fc64.sdc"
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

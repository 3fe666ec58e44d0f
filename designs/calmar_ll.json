{
  "top": "calmar_ll",
  "files": [
    "rtl/calmar_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_rclk0",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_rclk1",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_rclk2",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_rclk3",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "tx_clk",
      "period_ns": 3.1029,
      "target_ns": 3.1029
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calmar_ll_tb",
    "files": [
      "tb/calmar_model.sv",
      "tb/partner_model.sv",
      "tb/calmar_ll_tb.sv"
    ],
    "inc": ["tb"],
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=ordered_sequences",
      "+test=idle_traffic",
      "+test=crc_errors",
      "+test=credit_block",
      "+test=lock_skew",
      "+test=resets",
      "+test=resets_core",
      "+test=apb",
      "+test=replay_latency",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/calmar_model.sv",
  "macros": [
    "fakeram_256x128",
    "lane_east",
    "lane_north"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/calmar_ll.mk",
    "sdc": [
      "constraints/calmar_ll_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_cycles_per_100_packets",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

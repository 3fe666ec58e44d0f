{
  "top": "lane_east",
  "files": [
    "rtl/calmar_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/block_lock.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/deskew_buffer.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/gray_pointer.sv",
    "rtl/lane/gray_to_binary.sv",
    "rtl/lane/pulse_sync.sv",
    "rtl/lane/rx_gearbox.sv",
    "rtl/lane/scrambler.sv",
    "rtl/lane/scrambler_keystream.sv",
    "rtl/lane/tx_fifo.sv",
    "rtl/lane/tx_gearbox.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_east.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_rclk",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "tx_clk",
      "period_ns": 3.1029,
      "target_ns": 3.1029
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_srst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calmar_ll_tb",
    "files": [
      "rtl/common/sram_256x128.sv",
      "rtl/lane/lane_north.sv",
      "rtl/top/*.sv",
      "tb/calmar_model.sv",
      "tb/partner_model.sv",
      "tb/calmar_ll_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_east.mk",
    "sdc": [
      "constraints/lane_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

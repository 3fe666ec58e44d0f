module lane_east
(
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        tx_clk,
  input  logic        tx_srst_n,
  input  logic        rx_rclk,
  input  logic        rx_rst_n,

  input  logic [31:0] phy_rx_data,
  output logic [31:0] phy_tx_data,

  output logic [66:0] rxl_block,
  output logic        rxl_marker,
  input  logic        rxl_pop,
  input  logic        rxl_realign,

  input  logic [66:0] txl_block,
  input  logic        txl_write,
  output logic        txl_ready,
  output logic        txl_low,

  input  logic        txs_start,
  input  logic        txs_os_insert,
  input  logic [1:0]  txs_os_kind,
  output logic [1:0]  txs_avail,

  input  logic [1:0]  cfg_lane_id,
  input  logic        cfg_rx_invert,

  output logic        sts_locked,
  output logic        sts_seeded,
  output logic        sts_underflow,
  output logic        sts_overflow,
  output logic        sts_bad_header,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  lane u_lane (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .tx_clk         (tx_clk),
    .tx_srst_n      (tx_srst_n),
    .rx_rclk        (rx_rclk),
    .rx_rst_n       (rx_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_tx_data    (phy_tx_data),
    .rxl_block      (rxl_block),
    .rxl_marker     (rxl_marker),
    .rxl_pop        (rxl_pop),
    .rxl_realign    (rxl_realign),
    .txl_block      (txl_block),
    .txl_write      (txl_write),
    .txl_ready      (txl_ready),
    .txl_low        (txl_low),
    .txs_start      (txs_start),
    .txs_os_insert  (txs_os_insert),
    .txs_os_kind    (txs_os_kind),
    .txs_avail      (txs_avail),
    .cfg_lane_id    (cfg_lane_id),
    .cfg_rx_invert  (cfg_rx_invert),
    .sts_locked     (sts_locked),
    .sts_seeded     (sts_seeded),
    .sts_underflow  (sts_underflow),
    .sts_overflow   (sts_overflow),
    .sts_bad_header (sts_bad_header),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

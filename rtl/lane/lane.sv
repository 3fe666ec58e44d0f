module lane
  import calmar_pkg::*;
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

  logic        rx_srst_n;
  logic        core_srst_q;
  logic        tx_srst_q;

  logic [1:0]  cfg_lane_id_q;
  logic        cfg_rx_invert_q;
  logic        rx_invert;
  logic [1:0]  lane_id;

  logic [31:0] phy_rx_q;
  logic        rx_block_valid;
  logic [66:0] rx_block;
  logic        slip;
  logic        locked;
  logic        bad_header;
  logic        descrambled_valid;
  logic [65:0] descrambled;
  logic        seeded;
  logic        overflow;
  logic        buffer_clear_n;
  logic        buffered_valid;
  logic [65:0] buffered;
  logic        buffered_take;
  logic        rxl_pop_q;
  logic        rxl_realign_q;
  logic        head_valid;
  logic [65:0] head_data;

  logic [65:0] txl_block_q;
  logic        txl_write_q;
  logic        txs_start_q;
  logic        txs_os_insert_q;
  logic [1:0]  txs_os_kind_q;
  logic        request;
  logic        fetch_valid_q;
  logic        fetch_insert_q;
  logic [1:0]  fetch_kind_q;
  logic        fifo_hit;
  logic [65:0] fifo_data;
  logic        underflow;
  logic        coded_valid;
  logic [66:0] coded;

  logic        locked_seen;
  logic        seeded_seen;
  logic        sts_locked_q;
  logic        sts_seeded_q;

  // resets
  reset_sync u_rx_reset_sync (
    .clk       (rx_rclk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .srst_n    (rx_srst_n)
  );

  always_ff @(posedge core_clk) begin
    core_srst_q <= core_srst_n;
  end

  always_ff @(posedge tx_clk) begin
    tx_srst_q <= tx_srst_n;
  end

  // static settings
  always_ff @(posedge core_clk) begin
    cfg_lane_id_q <= cfg_lane_id;
    cfg_rx_invert_q <= cfg_rx_invert;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_rx_invert_sync (
    .clk (rx_rclk),
    .d   (cfg_rx_invert_q),
    .q   (rx_invert)
  );

  synchronizer #(
    .WIDTH (2)
  ) u_lane_id_sync (
    .clk (tx_clk),
    .d   (cfg_lane_id_q),
    .q   (lane_id)
  );

  // receive path on rx_rclk
  always_ff @(posedge rx_rclk) begin
    phy_rx_q <= phy_rx_data;
  end

  rx_gearbox u_rx_gearbox (
    .clk         (rx_rclk),
    .srst_n      (rx_srst_n),
    .word        (phy_rx_q ^ {32{rx_invert}}),
    .slip        (slip),
    .block_valid (rx_block_valid),
    .block       (rx_block)
  );

  block_lock u_block_lock (
    .clk         (rx_rclk),
    .srst_n      (rx_srst_n),
    .block_valid (rx_block_valid),
    .header      (rx_block[65:64]),
    .slip        (slip),
    .locked      (locked),
    .bad_header  (bad_header)
  );

  descrambler u_descrambler (
    .clk         (rx_rclk),
    .srst_n      (rx_srst_n),
    .locked      (locked),
    .block_valid (rx_block_valid && locked),
    .block       (rx_block),
    .out_valid   (descrambled_valid),
    .out_data    (descrambled),
    .seeded      (seeded)
  );

  elastic_buffer u_elastic_buffer (
    .test_mode    (test_mode),
    .write_clk    (rx_rclk),
    .write_srst_n (rx_srst_n),
    .write_valid  (descrambled_valid),
    .write_data   (descrambled),
    .overflow     (overflow),
    .read_clk     (core_clk),
    .read_srst_n  (core_srst_q),
    .read_clear_n (buffer_clear_n),
    .read_valid   (buffered_valid),
    .read_data    (buffered),
    .read_take    (buffered_take)
  );

  // deskew on core_clk
  always_ff @(posedge core_clk) begin
    if (!core_srst_q) begin
      rxl_pop_q <= 1'b0;
      rxl_realign_q <= 1'b0;
    end else begin
      rxl_pop_q <= rxl_pop;
      rxl_realign_q <= rxl_realign;
    end
  end

  deskew_buffer u_deskew_buffer (
    .clk         (core_clk),
    .srst_n      (buffer_clear_n),
    .test_mode   (test_mode),
    .write_valid (buffered_valid),
    .write_data  (buffered),
    .write_take  (buffered_take),
    .pop         (rxl_pop_q),
    .realign     (rxl_realign_q),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_marker (rxl_marker)
  );

  assign rxl_block = {head_valid, head_data};

  // transmit FIFO from core_clk to tx_clk
  always_ff @(posedge core_clk) begin
    if (!core_srst_q) begin
      txl_write_q <= 1'b0;
    end else begin
      txl_write_q <= txl_write;
    end
  end

  always_ff @(posedge core_clk) begin
    txl_block_q <= txl_block[65:0];
  end

  tx_fifo u_tx_fifo (
    .test_mode    (test_mode),
    .write_clk    (core_clk),
    .write_srst_n (core_srst_q),
    .write_valid  (txl_write_q),
    .write_data   (txl_block_q),
    .ready        (txl_ready),
    .low          (txl_low),
    .read_clk     (tx_clk),
    .read_srst_n  (tx_srst_q),
    .read         (request && !txs_os_insert_q),
    .read_hit     (fifo_hit),
    .read_data    (fifo_data),
    .avail        (txs_avail),
    .underflow    (underflow)
  );

  // transmit path on tx_clk
  always_ff @(posedge tx_clk) begin
    if (!tx_srst_q) begin
      txs_start_q <= 1'b0;
      txs_os_insert_q <= 1'b0;
      txs_os_kind_q <= OS_IDLE;
    end else begin
      txs_start_q <= txs_start;
      txs_os_insert_q <= txs_os_insert;
      txs_os_kind_q <= txs_os_kind;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_q || !txs_start_q) begin
      fetch_valid_q <= 1'b0;
      fetch_insert_q <= 1'b0;
      fetch_kind_q <= OS_IDLE;
    end else begin
      fetch_valid_q <= request;
      fetch_insert_q <= txs_os_insert_q;
      fetch_kind_q <= txs_os_kind_q;
    end
  end

  // idle on an empty FIFO
  scrambler u_scrambler (
    .clk         (tx_clk),
    .srst_n      (tx_srst_q),
    .run         (txs_start_q),
    .lane_id     (lane_id),
    .fetch_valid (fetch_valid_q),
    .fetch_local (fetch_insert_q || !fifo_hit),
    .fetch_kind  (fetch_insert_q ? fetch_kind_q : OS_IDLE),
    .fetch_data  (fifo_data),
    .coded_valid (coded_valid),
    .coded       (coded)
  );

  tx_gearbox u_tx_gearbox (
    .clk         (tx_clk),
    .srst_n      (tx_srst_q),
    .run         (txs_start_q),
    .request     (request),
    .block_valid (coded_valid),
    .block       (coded),
    .word        (phy_tx_data)
  );

  // status into core_clk
  synchronizer #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (core_clk),
    .d   ({locked, seeded}),
    .q   ({locked_seen, seeded_seen})
  );

  always_ff @(posedge core_clk) begin
    if (!core_srst_q) begin
      sts_locked_q <= 1'b0;
      sts_seeded_q <= 1'b0;
    end else begin
      sts_locked_q <= locked_seen;
      sts_seeded_q <= seeded_seen;
    end
  end

  assign sts_locked = sts_locked_q;
  assign sts_seeded = sts_seeded_q;

  pulse_sync u_bad_header_sync (
    .source_clk         (rx_rclk),
    .source_srst_n      (rx_srst_n),
    .source_pulse       (bad_header),
    .destination_clk    (core_clk),
    .destination_srst_n (core_srst_q),
    .destination_pulse  (sts_bad_header)
  );

  pulse_sync u_overflow_sync (
    .source_clk         (rx_rclk),
    .source_srst_n      (rx_srst_n),
    .source_pulse       (overflow),
    .destination_clk    (core_clk),
    .destination_srst_n (core_srst_q),
    .destination_pulse  (sts_overflow)
  );

  pulse_sync u_underflow_sync (
    .source_clk         (tx_clk),
    .source_srst_n      (tx_srst_q),
    .source_pulse       (underflow),
    .destination_clk    (core_clk),
    .destination_srst_n (core_srst_q),
    .destination_pulse  (sts_underflow)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule

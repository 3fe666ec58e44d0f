module calmar_ll
  import calmar_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rclk0,
  input  logic         rx_rclk1,
  input  logic         rx_rclk2,
  input  logic         rx_rclk3,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [31:0]  phy_rx0_data,
  input  logic [31:0]  phy_rx1_data,
  input  logic [31:0]  phy_rx2_data,
  input  logic [31:0]  phy_rx3_data,
  output logic [31:0]  phy_tx0_data,
  output logic [31:0]  phy_tx1_data,
  output logic [31:0]  phy_tx2_data,
  output logic [31:0]  phy_tx3_data,

  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [127:0] fab_in_data,
  input  logic [2:0]   fab_in_vc,
  input  logic         fab_in_sop,
  input  logic         fab_in_eop,
  input  logic [3:0]   fab_in_empty,
  output logic [7:0]   fab_in_space,

  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [127:0] fab_out_data,
  output logic [2:0]   fab_out_vc,
  output logic         fab_out_sop,
  output logic         fab_out_eop,
  output logic [3:0]   fab_out_empty,
  input  logic [7:0]   fab_out_vc_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic         test_mode
);

  // resets
  logic core_srst_n;
  logic tx_srst_n;
  logic apb_srst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (core_srst_n)
  );

  reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .srst_n    (tx_srst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .srst_n    (apb_srst_n)
  );

  // one flop per lane, so that all four leave reset in the same cycle
  logic [3:0] lane_core_srst_n_q;
  logic [3:0] lane_tx_srst_n_q;

  always_ff @(posedge core_clk) begin
    lane_core_srst_n_q <= {4{core_srst_n}};
  end

  always_ff @(posedge tx_clk) begin
    lane_tx_srst_n_q <= {4{tx_srst_n}};
  end

  // lanes
  logic [3:0]        lane_rx_clk;
  logic [3:0]        lane_rx_rst_n;
  logic [3:0][31:0]  lane_phy_rx;
  logic [3:0][31:0]  lane_phy_tx;
  logic [3:0][66:0]  rxl_block;
  logic [3:0]        rxl_marker;
  logic [3:0]        rxl_pop;
  logic [3:0]        rxl_realign;
  logic [3:0][66:0]  txl_block;
  logic [3:0]        txl_write;
  logic [3:0]        txl_ready;
  logic [3:0]        txl_low;
  logic              txs_start;
  logic              txs_os_insert;
  logic [1:0]        txs_os_kind;
  logic [3:0][1:0]   txs_avail;
  logic [3:0]        cfg_rx_invert;
  logic [3:0]        sts_locked;
  logic [3:0]        sts_seeded;
  logic [3:0]        sts_underflow;
  logic [3:0]        sts_overflow;
  logic [3:0]        sts_bad_header;

  assign lane_rx_clk = {rx_rclk3, rx_rclk2, rx_rclk1, rx_rclk0};
  assign lane_rx_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign lane_phy_rx = {phy_rx3_data, phy_rx2_data, phy_rx1_data, phy_rx0_data};
  assign phy_tx0_data = lane_phy_tx[0];
  assign phy_tx1_data = lane_phy_tx[1];
  assign phy_tx2_data = lane_phy_tx[2];
  assign phy_tx3_data = lane_phy_tx[3];

  lane_east u_lane0 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n_q[0]),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n_q[0]),
    .rx_rclk        (lane_rx_clk[0]),
    .rx_rst_n       (lane_rx_rst_n[0]),
    .phy_rx_data    (lane_phy_rx[0]),
    .phy_tx_data    (lane_phy_tx[0]),
    .rxl_block      (rxl_block[0]),
    .rxl_marker     (rxl_marker[0]),
    .rxl_pop        (rxl_pop[0]),
    .rxl_realign    (rxl_realign[0]),
    .txl_block      (txl_block[0]),
    .txl_write      (txl_write[0]),
    .txl_ready      (txl_ready[0]),
    .txl_low        (txl_low[0]),
    .txs_start      (txs_start),
    .txs_os_insert  (txs_os_insert),
    .txs_os_kind    (txs_os_kind),
    .txs_avail      (txs_avail[0]),
    .cfg_lane_id    (2'd0),
    .cfg_rx_invert  (cfg_rx_invert[0]),
    .sts_locked     (sts_locked[0]),
    .sts_seeded     (sts_seeded[0]),
    .sts_underflow  (sts_underflow[0]),
    .sts_overflow   (sts_overflow[0]),
    .sts_bad_header (sts_bad_header[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0])
  );

  lane_east u_lane1 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n_q[1]),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n_q[1]),
    .rx_rclk        (lane_rx_clk[1]),
    .rx_rst_n       (lane_rx_rst_n[1]),
    .phy_rx_data    (lane_phy_rx[1]),
    .phy_tx_data    (lane_phy_tx[1]),
    .rxl_block      (rxl_block[1]),
    .rxl_marker     (rxl_marker[1]),
    .rxl_pop        (rxl_pop[1]),
    .rxl_realign    (rxl_realign[1]),
    .txl_block      (txl_block[1]),
    .txl_write      (txl_write[1]),
    .txl_ready      (txl_ready[1]),
    .txl_low        (txl_low[1]),
    .txs_start      (txs_start),
    .txs_os_insert  (txs_os_insert),
    .txs_os_kind    (txs_os_kind),
    .txs_avail      (txs_avail[1]),
    .cfg_lane_id    (2'd1),
    .cfg_rx_invert  (cfg_rx_invert[1]),
    .sts_locked     (sts_locked[1]),
    .sts_seeded     (sts_seeded[1]),
    .sts_underflow  (sts_underflow[1]),
    .sts_overflow   (sts_overflow[1]),
    .sts_bad_header (sts_bad_header[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6])
  );

  lane_north u_lane2 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n_q[2]),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n_q[2]),
    .rx_rclk        (lane_rx_clk[2]),
    .rx_rst_n       (lane_rx_rst_n[2]),
    .phy_rx_data    (lane_phy_rx[2]),
    .phy_tx_data    (lane_phy_tx[2]),
    .rxl_block      (rxl_block[2]),
    .rxl_marker     (rxl_marker[2]),
    .rxl_pop        (rxl_pop[2]),
    .rxl_realign    (rxl_realign[2]),
    .txl_block      (txl_block[2]),
    .txl_write      (txl_write[2]),
    .txl_ready      (txl_ready[2]),
    .txl_low        (txl_low[2]),
    .txs_start      (txs_start),
    .txs_os_insert  (txs_os_insert),
    .txs_os_kind    (txs_os_kind),
    .txs_avail      (txs_avail[2]),
    .cfg_lane_id    (2'd2),
    .cfg_rx_invert  (cfg_rx_invert[2]),
    .sts_locked     (sts_locked[2]),
    .sts_seeded     (sts_seeded[2]),
    .sts_underflow  (sts_underflow[2]),
    .sts_overflow   (sts_overflow[2]),
    .sts_bad_header (sts_bad_header[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12])
  );

  lane_north u_lane3 (
    .core_clk       (core_clk),
    .core_srst_n    (lane_core_srst_n_q[3]),
    .tx_clk         (tx_clk),
    .tx_srst_n      (lane_tx_srst_n_q[3]),
    .rx_rclk        (lane_rx_clk[3]),
    .rx_rst_n       (lane_rx_rst_n[3]),
    .phy_rx_data    (lane_phy_rx[3]),
    .phy_tx_data    (lane_phy_tx[3]),
    .rxl_block      (rxl_block[3]),
    .rxl_marker     (rxl_marker[3]),
    .rxl_pop        (rxl_pop[3]),
    .rxl_realign    (rxl_realign[3]),
    .txl_block      (txl_block[3]),
    .txl_write      (txl_write[3]),
    .txl_ready      (txl_ready[3]),
    .txl_low        (txl_low[3]),
    .txs_start      (txs_start),
    .txs_os_insert  (txs_os_insert),
    .txs_os_kind    (txs_os_kind),
    .txs_avail      (txs_avail[3]),
    .cfg_lane_id    (2'd3),
    .cfg_rx_invert  (cfg_rx_invert[3]),
    .sts_locked     (sts_locked[3]),
    .sts_seeded     (sts_seeded[3]),
    .sts_underflow  (sts_underflow[3]),
    .sts_overflow   (sts_overflow[3]),
    .sts_bad_header (sts_bad_header[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS] = '0;

  // receive path
  logic             column_ready;
  logic             column_valid;
  logic             column_flush;
  logic [3:0][65:0] column_codeword;
  logic             lanes_aligned;
  logic [3:0]       lanes_locked;
  logic [3:0]       lanes_seeded;
  logic             ev_realign;
  logic [3:0]       ev_tx_underflow;
  logic [3:0]       ev_rx_overflow;

  deskew_control u_deskew_control (
    .clk             (core_clk),
    .srst_n          (core_srst_n),
    .rxl_block       (rxl_block),
    .rxl_marker      (rxl_marker),
    .rxl_pop         (rxl_pop),
    .rxl_realign     (rxl_realign),
    .sts_locked      (sts_locked),
    .sts_seeded      (sts_seeded),
    .sts_underflow   (sts_underflow),
    .sts_overflow    (sts_overflow),
    .column_ready    (column_ready),
    .column_valid    (column_valid),
    .column_flush    (column_flush),
    .column_codeword (column_codeword),
    .lanes_aligned   (lanes_aligned),
    .lanes_locked    (lanes_locked),
    .lanes_seeded    (lanes_seeded),
    .ev_realign      (ev_realign),
    .ev_tx_underflow (ev_tx_underflow),
    .ev_rx_overflow  (ev_rx_overflow)
  );

  logic [3:0]       symbol_valid;
  logic [3:0][63:0] symbol;
  logic [3:0]       symbol_good;
  logic [3:0]       check_valid;
  logic [3:0][63:0] check_symbol;
  logic [3:0]       check_good;
  logic             info_valid;
  logic             info_flush;
  logic [3:0]       info_lane_symbol;
  logic [3:0]       info_lane_error;
  logic             info_sop;
  logic [1:0]       info_sop_lane;
  logic             info_begin;
  logic             info_end;
  logic             info_end_normal;
  logic             info_end_legal;
  logic [8:0]       info_end_length;
  logic [31:0]      info_end_crc;
  logic             beat_valid;
  logic             beat_first;
  logic [127:0]     beat_data;
  logic             ev_bad_codeword;

  destriper u_destriper (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .column_valid     (column_valid),
    .column_flush     (column_flush),
    .column_codeword  (column_codeword),
    .symbol_valid     (symbol_valid),
    .symbol           (symbol),
    .symbol_good      (symbol_good),
    .check_valid      (check_valid),
    .check_symbol     (check_symbol),
    .check_good       (check_good),
    .info_valid       (info_valid),
    .info_flush       (info_flush),
    .info_lane_symbol (info_lane_symbol),
    .info_lane_error  (info_lane_error),
    .info_sop         (info_sop),
    .info_sop_lane    (info_sop_lane),
    .info_begin       (info_begin),
    .info_end         (info_end),
    .info_end_normal  (info_end_normal),
    .info_end_legal   (info_end_legal),
    .info_end_length  (info_end_length),
    .info_end_crc     (info_end_crc),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .ev_bad_codeword  (ev_bad_codeword)
  );

  logic [31:0] packet_crc;

  pkt_crc32 u_pkt_crc32_check (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .in_valid (beat_valid),
    .in_first (beat_first),
    .in_data  (beat_data),
    .crc      (packet_crc),
    .crc_next ()
  );

  logic             buffer_no_room;
  logic             buffer_full;
  logic [2:0]       packet_vc;
  logic             commit_valid;
  logic             commit_accept;
  logic [8:0]       commit_length;
  logic             rx_ack_valid;
  logic [1:0]       rx_ack_kind;
  logic [2:0]       rx_ack_vc;
  logic [4:0]       rx_ack_ackid;
  logic             rx_ack_tag;
  logic             rx_credit_valid;
  logic [2:0]       rx_credit_vc;
  logic [7:0]       rx_credit_count;
  logic [7:0][4:0]  rx_expected;
  logic [7:0]       rx_refusing;
  logic [7:0]       rx_tag;
  logic [7:0][7:0]  rx_freed;
  logic             ev_crc24_error;
  logic             ev_crc32_error;

  rx_control u_rx_control (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .info_valid       (info_valid),
    .info_flush       (info_flush),
    .info_lane_symbol (info_lane_symbol),
    .info_lane_error  (info_lane_error),
    .info_sop         (info_sop),
    .info_sop_lane    (info_sop_lane),
    .info_begin       (info_begin),
    .info_end         (info_end),
    .info_end_normal  (info_end_normal),
    .info_end_legal   (info_end_legal),
    .info_end_length  (info_end_length),
    .info_end_crc     (info_end_crc),
    .first_valid      (symbol_valid[0]),
    .first_field      (symbol[0][45:24]),
    .first_good       (symbol_good[0]),
    .check_valid      (check_valid),
    .check_symbol     (check_symbol),
    .check_good       (check_good),
    .packet_crc       (packet_crc),
    .buffer_no_room   (buffer_no_room),
    .buffer_full      (buffer_full),
    .packet_vc        (packet_vc),
    .commit_valid     (commit_valid),
    .commit_accept    (commit_accept),
    .commit_length    (commit_length),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_kind      (rx_ack_kind),
    .rx_ack_vc        (rx_ack_vc),
    .rx_ack_ackid     (rx_ack_ackid),
    .rx_ack_tag       (rx_ack_tag),
    .rx_credit_valid  (rx_credit_valid),
    .rx_credit_vc     (rx_credit_vc),
    .rx_credit_count  (rx_credit_count),
    .rx_expected      (rx_expected),
    .rx_refusing      (rx_refusing),
    .rx_tag           (rx_tag),
    .ev_crc24_error   (ev_crc24_error),
    .ev_crc32_error   (ev_crc32_error)
  );

  rx_buffer u_rx_buffer (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .packet_vc        (packet_vc),
    .commit_valid     (commit_valid),
    .commit_accept    (commit_accept),
    .commit_length    (commit_length),
    .no_room          (buffer_no_room),
    .full             (buffer_full),
    .link_ready       (column_ready),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_vc       (fab_out_vc),
    .fab_out_sop      (fab_out_sop),
    .fab_out_eop      (fab_out_eop),
    .fab_out_empty    (fab_out_empty),
    .fab_out_vc_ready (fab_out_vc_ready),
    .rx_freed         (rx_freed)
  );

  // transmit path
  logic             cfg_tx_enable;
  logic [10:0]      cfg_os_interval;
  logic [31:0]      cfg_vc_weight;
  logic [15:0]      cfg_ack_timeout;
  logic             tx_desc_valid;
  logic [2:0]       tx_desc_vc;
  logic [4:0]       tx_desc_ackid;
  logic             tx_desc_tag;
  logic [3:0]       tx_desc_length;
  logic             tx_beat_valid;
  logic [127:0]     tx_beat_data;
  logic             tx_beat_last;
  logic [1:0]       tx_beat_free;
  logic             tx_packet_done;
  logic             tx_packet_waiting;
  logic [7:0]       tx_link_request;
  logic [7:0]       tx_vc_tag;
  logic [7:0][7:0]  tx_vc_credit;
  logic [7:0][4:0]  tx_vc_send;
  logic [7:0][4:0]  tx_vc_oldest;
  logic [7:0][4:0]  tx_vc_next;
  logic             ev_fab_in_error;
  logic             ev_rewind;
  logic             ev_refusal_sent;
  logic             tx_column_valid;
  logic [3:0][66:0] tx_column_block;
  logic             tx_column_ready;
  logic [3:0]       lanes_low;

  logic [7:0]       vc_stored;
  logic [7:0]       vc_window;
  logic [7:0]       vc_credit;
  logic [7:0]       vc_blocked;
  logic             select_enable;
  logic [7:0]       grant;

  replay_queue u_replay_queue (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .test_mode         (test_mode),
    .fab_in_valid      (fab_in_valid),
    .fab_in_ready      (fab_in_ready),
    .fab_in_data       (fab_in_data),
    .fab_in_vc         (fab_in_vc),
    .fab_in_sop        (fab_in_sop),
    .fab_in_eop        (fab_in_eop),
    .fab_in_empty      (fab_in_empty),
    .fab_in_space      (fab_in_space),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_kind       (rx_ack_kind),
    .rx_ack_vc         (rx_ack_vc),
    .rx_ack_ackid      (rx_ack_ackid),
    .rx_ack_tag        (rx_ack_tag),
    .rx_credit_valid   (rx_credit_valid),
    .rx_credit_vc      (rx_credit_vc),
    .rx_credit_count   (rx_credit_count),
    .cfg_ack_timeout   (cfg_ack_timeout),
    .vc_stored         (vc_stored),
    .vc_window         (vc_window),
    .vc_credit         (vc_credit),
    .vc_blocked        (vc_blocked),
    .select_enable     (select_enable),
    .grant             (grant),
    .tx_desc_valid     (tx_desc_valid),
    .tx_desc_vc        (tx_desc_vc),
    .tx_desc_ackid     (tx_desc_ackid),
    .tx_desc_tag       (tx_desc_tag),
    .tx_desc_length    (tx_desc_length),
    .tx_beat_valid     (tx_beat_valid),
    .tx_beat_data      (tx_beat_data),
    .tx_beat_last      (tx_beat_last),
    .tx_beat_free      (tx_beat_free),
    .tx_packet_done    (tx_packet_done),
    .tx_packet_waiting (tx_packet_waiting),
    .tx_link_request   (tx_link_request),
    .tx_vc_tag         (tx_vc_tag),
    .tx_vc_credit      (tx_vc_credit),
    .tx_vc_send        (tx_vc_send),
    .tx_vc_oldest      (tx_vc_oldest),
    .tx_vc_next        (tx_vc_next),
    .ev_rewind         (ev_rewind),
    .ev_fab_in_error   (ev_fab_in_error)
  );

  vc_arbiter u_vc_arbiter (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .cfg_vc_weight (cfg_vc_weight),
    .vc_stored     (vc_stored),
    .vc_window     (vc_window),
    .vc_credit     (vc_credit),
    .vc_blocked    (vc_blocked),
    .select_enable (select_enable),
    .grant         (grant)
  );

  tx_control u_tx_control (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .test_mode         (test_mode),
    .tx_desc_valid     (tx_desc_valid),
    .tx_desc_vc        (tx_desc_vc),
    .tx_desc_ackid     (tx_desc_ackid),
    .tx_desc_tag       (tx_desc_tag),
    .tx_desc_length    (tx_desc_length),
    .tx_beat_valid     (tx_beat_valid),
    .tx_beat_data      (tx_beat_data),
    .tx_beat_last      (tx_beat_last),
    .tx_beat_free      (tx_beat_free),
    .tx_packet_done    (tx_packet_done),
    .tx_packet_waiting (tx_packet_waiting),
    .tx_link_request   (tx_link_request),
    .tx_vc_tag         (tx_vc_tag),
    .rx_expected       (rx_expected),
    .rx_refusing       (rx_refusing),
    .rx_tag            (rx_tag),
    .rx_freed          (rx_freed),
    .column_valid      (tx_column_valid),
    .column_block      (tx_column_block),
    .column_ready      (tx_column_ready),
    .lanes_low         (lanes_low),
    .ev_refusal_sent   (ev_refusal_sent)
  );

  striper u_striper (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .test_mode    (test_mode),
    .column_valid (tx_column_valid),
    .column_block (tx_column_block),
    .column_ready (tx_column_ready),
    .txl_block    (txl_block),
    .txl_write    (txl_write),
    .txl_ready    (txl_ready),
    .txl_low      (txl_low),
    .lanes_low    (lanes_low)
  );

  tx_sequencer u_tx_sequencer (
    .tx_clk          (tx_clk),
    .tx_srst_n       (tx_srst_n),
    .cfg_tx_enable   (cfg_tx_enable),
    .cfg_os_interval (cfg_os_interval),
    .lane_avail      (txs_avail),
    .txs_start       (txs_start),
    .txs_os_insert   (txs_os_insert),
    .txs_os_kind     (txs_os_kind)
  );

  // registers
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  apb_slave u_apb_slave (
    .clk                (pclk),
    .srst_n             (apb_srst_n),
    .core_srst_n        (core_srst_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  reg_file u_reg_file (
    .clk                (core_clk),
    .srst_n             (core_srst_n),
    .apb_srst_n         (apb_srst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_rx_invert      (cfg_rx_invert),
    .cfg_os_interval    (cfg_os_interval),
    .cfg_vc_weight      (cfg_vc_weight),
    .cfg_ack_timeout    (cfg_ack_timeout),
    .lanes_locked       (lanes_locked),
    .lanes_seeded       (lanes_seeded),
    .lanes_aligned      (lanes_aligned),
    .tx_vc_credit       (tx_vc_credit),
    .tx_vc_send         (tx_vc_send),
    .tx_vc_oldest       (tx_vc_oldest),
    .tx_vc_next         (tx_vc_next),
    .rx_expected        (rx_expected),
    .rx_refusing        (rx_refusing),
    .rx_tag             (rx_tag),
    .rx_freed           (rx_freed),
    .ev_crc24_error     (ev_crc24_error),
    .ev_crc32_error     (ev_crc32_error),
    .ev_realign         (ev_realign),
    .ev_bad_codeword    (ev_bad_codeword),
    .ev_tx_underflow    (ev_tx_underflow),
    .ev_rx_overflow     (ev_rx_overflow),
    .ev_fab_in_error    (ev_fab_in_error),
    .ev_rewind          (ev_rewind),
    .ev_refusal_sent    (ev_refusal_sent)
  );

`ifndef SYNTHESIS
  // The property is judged once a reset has loaded the marker, never from an
  // arbitrary or all-ones start.
  logic [31:0] assert_marker_q;
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      assert_marker_q <= 32'h5A3C_96E1;
    end
  end

  // A packet starts on fab_out only on a VC whose ready bit was 1 three cycles
  // before its sop beat, or in an earlier cycle c with fab_out_ready low from
  // cycle c + 2 on.
  logic [2:0][7:0] vc_ready_history_q;
  logic [1:0]      ready_history_q;
  logic [7:0]      start_allowed_q;
  logic [7:0]      start_allowed;

  assign start_allowed = vc_ready_history_q[2] | (start_allowed_q & {8{!ready_history_q[1]}});

  always_ff @(posedge core_clk) begin
    vc_ready_history_q <= {vc_ready_history_q[1:0], fab_out_vc_ready};
    ready_history_q <= {ready_history_q[0], fab_out_ready};
    if (!core_srst_n) begin
      start_allowed_q <= '0;
    end else begin
      start_allowed_q <= start_allowed;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_srst_n || (assert_marker_q != 32'h5A3C_96E1))
    !(fab_out_valid && fab_out_sop) || (((start_allowed >> fab_out_vc) & 8'h01) != 8'h00));

  // fab_out has a ready latency of one
  assert property (@(posedge core_clk) disable iff (!core_srst_n || (assert_marker_q != 32'h5A3C_96E1))
    !fab_out_valid || $past(fab_out_ready));
`endif

endmodule

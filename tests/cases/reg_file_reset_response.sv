module reg_file
  import calmar_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 apb_srst_n,

  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [9:0]           request_address,
  input  logic [31:0]          request_data,
  output logic                 acknowledge_toggle,
  output logic [31:0]          response_data,
  output logic                 response_error,

  output logic                 cfg_tx_enable,
  output logic [3:0]           cfg_rx_invert,
  output logic [10:0]          cfg_os_interval,
  output logic [31:0]          cfg_vc_weight,
  output logic [15:0]          cfg_ack_timeout,

  input  logic [3:0]           lanes_locked,
  input  logic [3:0]           lanes_seeded,
  input  logic                 lanes_aligned,
  input  logic [7:0][7:0]      tx_vc_credit,
  input  logic [7:0][4:0]      tx_vc_send,
  input  logic [7:0][4:0]      tx_vc_oldest,
  input  logic [7:0][4:0]      tx_vc_next,
  input  logic [7:0][4:0]      rx_expected,
  input  logic [7:0]           rx_refusing,
  input  logic [7:0]           rx_tag,
  input  logic [7:0][7:0]      rx_freed,

  input  logic                 ev_crc24_error,
  input  logic                 ev_crc32_error,
  input  logic                 ev_realign,
  input  logic                 ev_bad_codeword,
  input  logic [3:0]           ev_tx_underflow,
  input  logic [3:0]           ev_rx_overflow,
  input  logic                 ev_fab_in_error,
  input  logic                 ev_rewind,
  input  logic                 ev_refusal_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4341_4C4C;
  localparam logic [10:0] OS_INTERVAL_MIN = 11'd16;
  localparam logic [15:0] ACK_TIMEOUT_MIN = 16'd256;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_OS_INTERVAL = 10'd2;
  localparam logic [9:0] INDEX_VC_WEIGHT = 10'd3;
  localparam logic [9:0] INDEX_ACK_TIMEOUT = 10'd4;
  localparam logic [9:0] INDEX_LINK_STATUS = 10'd5;
  localparam logic [9:0] INDEX_ERROR_FLAGS = 10'd6;
  localparam logic [9:0] INDEX_ERROR_COUNT = 10'd7;
  localparam int TX_VC_STATUS_BASE = 8;
  localparam int RX_VC_STATUS_BASE = 16;
  localparam int INDEX_COUNT = 24;

  // handshake from pclk; presetn clears this side too
  logic request_seen;
  logic apb_running;
  logic handshake_srst_n;
  logic busy_q;
  logic write_q;
  logic [9:0] address_q;
  logic [31:0] data_q;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  synchronizer #(.WIDTH(1)) u_apb_reset_state_sync (
    .clk (clk),
    .d   (apb_srst_n),
    .q   (apb_running)
  );

  assign handshake_srst_n = srst_n && apb_running;

  always_ff @(posedge clk) begin
    if (!handshake_srst_n) begin
      busy_q <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (busy_q) begin
      busy_q <= 1'b0;
      acknowledge_toggle <= !acknowledge_toggle;
    end else if (request_seen != acknowledge_toggle) begin
      busy_q <= 1'b1;
    end
  end

  // request words are held by pclk while the toggle crosses
  always_ff @(posedge clk) begin
    if (!busy_q && (request_seen != acknowledge_toggle)) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // decode
  logic access;
  logic mapped;
  logic write_control;
  logic write_os_interval;
  logic write_vc_weight;
  logic write_ack_timeout;
  logic write_error_flags;
  logic write_error_count;

  assign access = busy_q && handshake_srst_n;
  assign mapped = address_q < 10'(INDEX_COUNT);
  assign write_control = access && write_q && (address_q == INDEX_CONTROL);
  assign write_os_interval = access && write_q && (address_q == INDEX_OS_INTERVAL);
  assign write_vc_weight = access && write_q && (address_q == INDEX_VC_WEIGHT);
  assign write_ack_timeout = access && write_q && (address_q == INDEX_ACK_TIMEOUT);
  assign write_error_flags = access && write_q && (address_q == INDEX_ERROR_FLAGS);
  assign write_error_count = access && write_q && (address_q == INDEX_ERROR_COUNT);

  // settings
  logic [31:0] vc_weight_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_tx_enable <= 1'b1;
      cfg_rx_invert <= '0;
      cfg_os_interval <= 11'd1024;
      vc_weight_q <= 32'h1111_1111;
      cfg_ack_timeout <= 16'd2048;
    end else begin
      if (write_control) begin
        cfg_tx_enable <= data_q[0];
        cfg_rx_invert <= data_q[7:4];
      end
      if (write_os_interval) begin
        cfg_os_interval <= (data_q[10:0] < OS_INTERVAL_MIN) ? OS_INTERVAL_MIN : data_q[10:0];
      end
      if (write_vc_weight) begin
        vc_weight_q <= data_q;
      end
      if (write_ack_timeout) begin
        cfg_ack_timeout <= (data_q[15:0] < ACK_TIMEOUT_MIN) ? ACK_TIMEOUT_MIN : data_q[15:0];
      end
    end
  end

  // a weight of 0 reads back as written and is served as 1
  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      cfg_vc_weight[4 * v +: 4] = (vc_weight_q[4 * v +: 4] == 4'd0) ? 4'd1 : vc_weight_q[4 * v +: 4];
    end
  end

  // error flags and counts; a new event wins over a clear in the same cycle
  logic [14:0] error_flags_q;
  logic [14:0] error_events;
  logic [15:0] crc32_count_q;
  logic [15:0] crc24_count_q;

  assign error_events = {ev_refusal_sent, ev_rewind, ev_fab_in_error, ev_rx_overflow, ev_tx_underflow,
                         ev_bad_codeword, ev_realign, ev_crc32_error, ev_crc24_error};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      error_flags_q <= '0;
      crc32_count_q <= '0;
      crc24_count_q <= '0;
    end else begin
      error_flags_q <= (error_flags_q & ~(write_error_flags ? data_q[14:0] : 15'h0)) | error_events;

      if (write_error_count) begin
        crc32_count_q <= {15'h0, ev_crc32_error};
        crc24_count_q <= {15'h0, ev_crc24_error};
      end else begin
        if (ev_crc32_error && (crc32_count_q != 16'hFFFF)) begin
          crc32_count_q <= crc32_count_q + 16'd1;
        end
        if (ev_crc24_error && (crc24_count_q != 16'hFFFF)) begin
          crc24_count_q <= crc24_count_q + 16'd1;
        end
      end
    end
  end

  // read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_CONTROL: read_value = {24'h0, cfg_rx_invert, 3'b000, cfg_tx_enable};
      INDEX_OS_INTERVAL: read_value = {21'h0, cfg_os_interval};
      INDEX_VC_WEIGHT: read_value = vc_weight_q;
      INDEX_ACK_TIMEOUT: read_value = {16'h0, cfg_ack_timeout};
      INDEX_LINK_STATUS: read_value = {23'h0, lanes_aligned, lanes_seeded, lanes_locked};
      INDEX_ERROR_FLAGS: read_value = {17'h0, error_flags_q};
      INDEX_ERROR_COUNT: read_value = {crc24_count_q, crc32_count_q};
      default: begin
        for (int v = 0; v < VC_COUNT; v++) begin
          if (address_q == 10'(TX_VC_STATUS_BASE + v)) begin
            read_value = {9'h0, tx_vc_next[v], tx_vc_oldest[v], tx_vc_send[v], tx_vc_credit[v]};
          end
          if (address_q == 10'(RX_VC_STATUS_BASE + v)) begin
            read_value = {16'h0, rx_freed[v], 1'b0, rx_tag[v], rx_refusing[v], rx_expected[v]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      response_data <= '0;
      response_error <= 1'b1;
    end else if (access) begin
      response_data <= (mapped && !write_q) ? read_value : 32'h0;
      response_error <= !mapped;
    end
  end

endmodule

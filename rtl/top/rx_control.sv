module rx_control
  import calmar_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,

  input  logic                 info_valid,
  input  logic                 info_flush,
  input  logic [3:0]           info_lane_symbol,
  input  logic [3:0]           info_lane_error,
  input  logic                 info_sop,
  input  logic [1:0]           info_sop_lane,
  input  logic                 info_begin,
  input  logic                 info_end,
  input  logic                 info_end_normal,
  input  logic                 info_end_legal,
  input  logic [8:0]           info_end_length,
  input  logic [31:0]          info_end_crc,

  input  logic                 first_valid,
  input  logic [21:0]          first_field,
  input  logic                 first_good,

  input  logic [3:0]           check_valid,
  input  logic [3:0][63:0]     check_symbol,
  input  logic [3:0]           check_good,

  input  logic [31:0]          packet_crc,
  input  logic                 buffer_no_room,
  input  logic                 buffer_full,

  output logic [2:0]           packet_vc,
  output logic                 commit_valid,
  output logic                 commit_accept,
  output logic [8:0]           commit_length,

  output logic                 rx_ack_valid,
  output logic [1:0]           rx_ack_kind,
  output logic [2:0]           rx_ack_vc,
  output logic [4:0]           rx_ack_ackid,
  output logic                 rx_ack_tag,
  output logic                 rx_credit_valid,
  output logic [2:0]           rx_credit_vc,
  output logic [7:0]           rx_credit_count,

  output logic [7:0][4:0]      rx_expected,
  output logic [7:0]           rx_refusing,
  output logic [7:0]           rx_tag,

  output logic                 ev_crc24_error,
  output logic                 ev_crc32_error
);

  // symbol fields 45:24: ack kind, vc, ackid, tag, credit vc, credit count
  localparam int FIELD_BITS = 22;

  // The acknowledgement and credit fields leave through registers, so that
  // the sender decodes them in the cycle after the destriper's column
  // register. The first symbol of a column is taken from that register with
  // its CRC-24 result, the second from the check registers, and the last two
  // wait here.
  logic [1:0]                   waiting_valid_q;
  logic [1:0]                   waiting_good_q;
  logic [1:0][FIELD_BITS-1:0]   waiting_field_q;
  logic                         shown_valid_q;
  logic                         shown_good_q;
  logic                         shown_ack_q;
  logic [FIELD_BITS-1:0]        shown_field_q;

  logic                  next_valid;
  logic                  next_good;
  logic [FIELD_BITS-1:0] next_field;

  always_comb begin
    if (first_valid) begin
      next_valid = 1'b1;
      next_good = first_good;
      next_field = first_field;
    end else if (check_valid[0]) begin
      next_valid = check_valid[1];
      next_good = check_good[1];
      next_field = 22'(check_symbol[1] >> 24);
    end else begin
      next_valid = waiting_valid_q[0];
      next_good = waiting_good_q[0];
      next_field = waiting_field_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      waiting_valid_q <= '0;
      waiting_good_q <= '0;
      shown_valid_q <= 1'b0;
      shown_good_q <= 1'b0;
    end else begin
      if (check_valid[0]) begin
        waiting_valid_q <= check_valid[3:2];
        waiting_good_q <= check_good[3:2];
      end else begin
        waiting_valid_q <= {1'b0, waiting_valid_q[1]};
        waiting_good_q <= {1'b0, waiting_good_q[1]};
      end
      shown_valid_q <= next_valid;
      shown_good_q <= next_valid && next_good;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid[0]) begin
      waiting_field_q[0] <= 22'(check_symbol[2] >> 24);
      waiting_field_q[1] <= 22'(check_symbol[3] >> 24);
    end else begin
      waiting_field_q[0] <= waiting_field_q[1];
    end
    shown_field_q <= next_field;
    shown_ack_q <= next_field[21] ^ next_field[20];
  end

  assign rx_ack_valid = shown_good_q & shown_ack_q;
  assign rx_ack_kind = shown_field_q[21:20];
  assign rx_ack_vc = shown_field_q[19:17];
  assign rx_ack_ackid = shown_field_q[16:12];
  assign rx_ack_tag = shown_field_q[11];
  assign rx_credit_valid = shown_good_q;
  assign rx_credit_vc = shown_field_q[10:8];
  assign rx_credit_count = shown_field_q[7:0];

  // column events in lane order
  logic [3:0]       lane_request;
  logic [3:0][2:0]  lane_request_vc;
  logic [3:0]       lane_request_tag;
  logic [3:0]       lane_error;
  logic [1:0]       sop_slot;
  logic [8:0]       sop_field;

  always_comb begin
    logic [2:0] rank;
    logic [1:0] slot;
    rank = '0;
    sop_slot = '0;
    for (int i = 0; i < 4; i++) begin
      logic [4:0] request_field;
      slot = rank[1:0];
      request_field = 5'(check_symbol[slot] >> 41);
      lane_request[i] = info_lane_symbol[i] && check_good[slot] && (request_field[4:3] == ACK_LINK_REQUEST);
      lane_request_vc[i] = request_field[2:0];
      lane_request_tag[i] = 1'(check_symbol[slot] >> 35);
      lane_error[i] = info_lane_error[i] || (info_lane_symbol[i] && !check_good[slot]);
      if (info_sop_lane == 2'(i)) begin
        sop_slot = slot;
      end
      rank = rank + {2'b00, info_lane_symbol[i]};
    end
    lane_error[0] = lane_error[0] || info_flush;
    sop_field = 9'(check_symbol[sop_slot] >> 46);
  end

  logic [3:0]       request_q;
  logic [3:0][2:0]  request_vc_q;
  logic [3:0]       request_tag_q;
  logic [3:0]       error_q;

  logic [2:0]       next_vc_q;
  logic [4:0]       next_ackid_q;
  logic             next_tag_q;
  logic [2:0]       packet_vc_q;
  logic [4:0]       packet_ackid_q;
  logic             packet_tag_q;

  logic             end_q;
  logic             end_complete_q;
  logic [8:0]       end_length_q;
  logic [31:0]      end_crc_q;

  logic             stage2_q;
  logic             stage3_q;
  logic             stage4_q;
  logic             stage5_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_q <= '0;
      error_q <= '0;
      end_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      stage4_q <= 1'b0;
      stage5_q <= 1'b0;
    end else begin
      stage2_q <= info_valid;
      stage3_q <= stage2_q;
      stage4_q <= stage3_q;
      stage5_q <= stage4_q;

      if (info_valid) begin
        request_q <= lane_request;
        error_q <= lane_error;
        end_q <= info_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid) begin
      request_vc_q <= lane_request_vc;
      request_tag_q <= lane_request_tag;
      end_complete_q <= info_end_normal && info_end_legal;
      end_length_q <= info_end_length;
      end_crc_q <= info_end_crc;
    end

    if (info_begin) begin
      packet_vc_q <= next_vc_q;
      packet_ackid_q <= next_ackid_q;
      packet_tag_q <= next_tag_q;
    end

    if (info_sop) begin
      next_vc_q <= sop_field[8:6];
      next_ackid_q <= sop_field[5:1];
      next_tag_q <= sop_field[0];
    end
  end

  assign packet_vc = packet_vc_q;

  // packet outcome, once the CRC-32 of its last beat has settled
  logic [4:0] ackid_distance;
  logic       ackid_match_q;
  logic       tag_match_q;
  logic       crc_good;
  logic       outcome;
  logic       accept;
  logic       refuse;

  // the receiver state is settled for this packet a cycle before its outcome
  assign ackid_distance = packet_ackid_q - rx_expected[packet_vc_q];

  always_ff @(posedge clk) begin
    if (stage3_q) begin
      ackid_match_q <= ackid_distance == 5'd0;
      tag_match_q <= packet_tag_q == rx_tag[packet_vc_q];
    end
  end

  assign crc_good = ~packet_crc == end_crc_q;
  assign outcome = stage4_q && end_q;
  assign accept = outcome && ackid_match_q && tag_match_q
                && end_complete_q && crc_good && !buffer_no_room && !buffer_full;
  assign refuse = outcome && tag_match_q && !accept;

  // the buffer takes the outcome a cycle later, before the next packet's first beat
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_valid <= 1'b0;
      commit_accept <= 1'b0;
    end else begin
      commit_valid <= outcome;
      commit_accept <= accept;
    end
  end

  assign commit_length = end_length_q;

  // receiver state: packet outcome first, then the column's link-requests and
  // errors; their effect on each VC is tabulated ahead for all four start states
  logic [7:0][3:0][1:0] event_table;
  logic [7:0][3:0][1:0] event_table_q;
  logic [7:0]           refusing_after;
  logic [7:0]           tag_after;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      logic [3:0][1:0] row;
      for (int entry = 0; entry < 4; entry++) begin
        logic refusing;
        logic tag;
        refusing = entry[1];
        tag = entry[0];
        for (int i = 0; i < 4; i++) begin
          if (request_q[i] && (request_vc_q[i] == 3'(v)) && (request_tag_q[i] == tag)) begin
            refusing = 1'b1;
            tag = !tag;
          end
          if (error_q[i] && !refusing) begin
            refusing = 1'b1;
            tag = !tag;
          end
        end
        row[entry] = {refusing, tag};
      end
      event_table[v] = row;
    end
  end

  always_ff @(posedge clk) begin
    event_table_q <= event_table;
  end

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      logic [3:0][1:0] row;
      logic [1:0] after;
      row = event_table_q[v];
      after = row[{rx_refusing[v], rx_tag[v]}];
      refusing_after[v] = after[1];
      tag_after[v] = after[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rx_expected <= '0;
      rx_refusing <= '0;
      rx_tag <= '0;
    end else if (stage4_q) begin
      if (accept) begin
        rx_expected[packet_vc_q] <= rx_expected[packet_vc_q] + 5'd1;
        rx_refusing[packet_vc_q] <= 1'b0;
      end
      // a packet under the current tag shows that the sender has seen the
      // current refusal, so the tag is inverted again even while refusing
      if (refuse) begin
        rx_refusing[packet_vc_q] <= 1'b1;
        rx_tag[packet_vc_q] <= !rx_tag[packet_vc_q];
      end
    end else if (stage5_q) begin
      rx_refusing <= refusing_after;
      rx_tag <= tag_after;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ev_crc24_error <= 1'b0;
      ev_crc32_error <= 1'b0;
    end else begin
      ev_crc24_error <= shown_valid_q && !shown_good_q;
      ev_crc32_error <= outcome && end_complete_q && !crc_good;
    end
  end

`ifndef SYNTHESIS
  // The checks are judged once a reset has loaded the marker, never from an
  // arbitrary or all-ones start.
  logic [31:0] assert_marker_q;
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      assert_marker_q <= 32'h5A3C_96E1;
    end
  end

  // accepted lengths and the symbol queue stay within their bounds
  always_ff @(posedge clk) begin
    if ((assert_marker_q == 32'h5A3C_96E1) && srst_n) begin
      assert (!(commit_valid && commit_accept) || ((commit_length >= 9'd1) && (commit_length <= 9'(MAX_PACKET_BYTES))));
      assert (!first_valid || (!check_valid[0] && (waiting_valid_q == 2'b00)));
      assert (!(stage4_q && stage5_q));
    end
  end
`endif

endmodule

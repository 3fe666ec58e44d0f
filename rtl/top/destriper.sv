module destriper
  import calmar_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,

  input  logic                 column_valid,
  input  logic                 column_flush,
  input  logic [3:0][65:0]     column_codeword,

  // control symbols in lane order, first symbol in slot 0
  output logic [3:0]           symbol_valid,
  output logic [3:0][63:0]     symbol,
  output logic [3:0]           symbol_good,
  output logic [3:0]           check_valid,
  output logic [3:0][63:0]     check_symbol,
  output logic [3:0]           check_good,

  // column summary, aligned with the checked symbols
  output logic                 info_valid,
  output logic                 info_flush,
  output logic [3:0]           info_lane_symbol,
  output logic [3:0]           info_lane_error,
  output logic                 info_sop,
  output logic [1:0]           info_sop_lane,
  output logic                 info_begin,
  output logic                 info_end,
  output logic                 info_end_normal,
  output logic                 info_end_legal,
  output logic [8:0]           info_end_length,
  output logic [31:0]          info_end_crc,

  output logic                 beat_valid,
  output logic                 beat_first,
  output logic [127:0]         beat_data,

  output logic                 ev_bad_codeword
);

  localparam int MAX_WORDS = (MAX_PACKET_BYTES + 4 + 7) / 8;

  logic [3:0][65:0]  column_q;
  logic              column_valid_q;
  logic              flush_q;
  logic [3:0]        slot_present_q;
  logic [3:0][63:0]  slot_symbol_q;
  logic [3:0]        slot_good_q;
  logic [3:0]        lane_good_q;

  logic              open_q;
  logic [5:0]        words_q;
  logic              held_valid_q;
  logic [127:0]      held_q;

  logic [1:0]        phase_q;
  logic [2:1]        plan_valid_q;
  logic [2:1]        plan_first_q;
  logic [2:1][3:0]   plan_empty_q;
  logic              plan_upper_q;

  // crc-24 of every lane ahead of the column register, so that framing takes
  // only checked symbols
  logic [3:0][63:0] lane_payload;
  logic [3:0]       lane_good;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_payload[i] = 64'(column_codeword[i]);
    end
  end

  ctl_crc24 u_ctl_crc24_check [3:0] (
    .clk        (clk),
    .srst_n     (srst_n),
    .in_valid   ({4{column_valid}}),
    .in_symbol  (lane_payload),
    .in_good    (lane_good),
    .out_valid  (),
    .out_symbol (),
    .out_good   (lane_good_q)
  );

  // slot compaction
  logic [3:0] incoming_symbol;
  logic [3:0][63:0] slot_symbol;
  logic [3:0] slot_present;
  logic [3:0] slot_good;

  always_comb begin
    logic [2:0] rank;
    for (int i = 0; i < 4; i++) begin
      incoming_symbol[i] = (6'(column_codeword[i] >> 60) == {TYPE_CONTROL, KIND_SYMBOL});
    end
    slot_symbol = '0;
    slot_present = '0;
    slot_good = '0;
    rank = '0;
    for (int i = 0; i < 4; i++) begin
      if (incoming_symbol[i]) begin
        slot_symbol[rank[1:0]] = 64'(column_codeword[i]);
        slot_present[rank[1:0]] = 1'b1;
        slot_good[rank[1:0]] = lane_good[i];
      end
      rank = rank + {2'b00, incoming_symbol[i]};
    end
  end

  // column register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      column_valid_q <= 1'b0;
      flush_q <= 1'b0;
      slot_present_q <= '0;
    end else begin
      column_valid_q <= column_valid;
      flush_q <= column_flush;
      if (column_valid) begin
        slot_present_q <= slot_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      column_q <= column_codeword;
      slot_symbol_q <= slot_symbol;
      slot_good_q <= slot_good;
    end
  end

  assign symbol_valid = {4{column_valid_q}} & slot_present_q;
  assign symbol = slot_symbol_q;
  assign symbol_good = slot_good_q;

  // checked symbols a cycle later
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (symbol_valid[i]) begin
        check_symbol[i] <= slot_symbol_q[i];
        check_good[i] <= slot_good_q[i];
      end
    end
  end

  // codeword classes
  logic [3:0] is_data;
  logic [3:0] is_symbol;
  logic [3:0] is_bad;
  logic [3:0] has_sop;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [6:0] head;
      logic control;
      head = 7'(column_q[i] >> 59);
      control = head[6:5] == TYPE_CONTROL;
      is_data[i] = head[6:5] == TYPE_DATA;
      is_symbol[i] = control && (head[4:1] == KIND_SYMBOL);
      is_bad[i] = !is_data[i] && !is_symbol[i] && !(control && (head[4:1] == KIND_IDLE));
      has_sop[i] = is_symbol[i] && head[0] && lane_good_q[i];
    end
  end

  // packet end: first codeword that is not data
  logic [2:0] first_other;
  logic       all_data;

  always_comb begin
    first_other = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (!is_data[i]) begin
        first_other = 3'(i);
      end
    end
  end

  assign all_data = first_other[2];

  logic [1:0]  end_lane;
  logic        end_here;
  logic        end_normal;
  logic [2:0]  pad;
  logic        pad_high;
  logic [5:0]  words;
  logic [8:0]  length;
  logic        legal;
  logic [31:0] end_crc;

  logic [3:0]  end_field;
  logic [31:0] last_crc;

  assign end_lane = first_other[1:0];
  assign end_field = 4'(column_q[end_lane] >> 55);
  assign last_crc = 32'(column_q[end_lane - 2'd1]);
  assign end_here = open_q && !all_data;
  assign end_normal = end_here && is_symbol[end_lane] && end_field[3] && lane_good_q[end_lane];
  assign pad = end_field[2:0];
  assign pad_high = pad[2];
  assign words = words_q + {4'b0000, end_lane};
  assign length = {words, 3'b000} - 9'd4 - {6'b0, pad};
  assign legal = end_normal && (words <= 6'(MAX_WORDS)) && ((words >= 6'd2) || ((words == 6'd1) && !pad_high));
  assign end_crc = (end_lane == 2'd0) ? held_q[31:0] : last_crc;

  // start of the next packet and stray codewords
  logic [3:0] sop_allowed;
  logic [3:0] first_sop;
  logic [3:0] extra_sop;
  logic [3:0] stray_data;
  logic       sop_found;
  logic [1:0] sop_lane;

  always_comb begin
    logic seen;
    seen = 1'b0;
    sop_lane = '0;
    for (int i = 0; i < 4; i++) begin
      sop_allowed[i] = !open_q || (3'(i) >= first_other);
      stray_data[i] = is_data[i] && !(open_q && (3'(i) < first_other));
      first_sop[i] = has_sop[i] && sop_allowed[i] && !seen;
      extra_sop[i] = has_sop[i] && (seen || !sop_allowed[i]);
      if (first_sop[i]) begin
        sop_lane = 2'(i);
      end
      seen = seen || (has_sop[i] && sop_allowed[i]);
    end
  end

  assign sop_found = |first_sop;

  // beat plan: held beat, lanes 0 and 1, and a half beat
  logic       held_out;
  logic       held_last;
  logic [3:0] held_empty;
  logic       pair_out;
  logic       pair_last;
  logic [3:0] pair_empty;
  logic       half_out;
  logic [3:0] half_empty;
  logic       fresh;

  assign fresh = words_q == 6'd0;

  always_comb begin
    held_out = 1'b0;
    held_last = 1'b0;
    held_empty = '0;
    pair_out = 1'b0;
    pair_last = 1'b0;
    pair_empty = '0;
    half_out = 1'b0;
    half_empty = {2'b11, pad[1:0]};

    if (open_q && all_data) begin
      held_out = held_valid_q;
      pair_out = 1'b1;
    end else if (end_normal) begin
      case (end_lane)
        2'd0: begin
          held_out = held_valid_q;
          held_last = 1'b1;
          held_empty = {1'b0, 3'd4} + {1'b0, pad};
        end
        2'd1: begin
          held_out = held_valid_q;
          held_last = pad_high;
          held_empty = pad_high ? {2'b00, pad[1:0]} : 4'd0;
          half_out = !pad_high;
        end
        2'd2: begin
          held_out = held_valid_q;
          pair_out = 1'b1;
          pair_last = 1'b1;
          pair_empty = {1'b0, 3'd4} + {1'b0, pad};
        end
        default: begin
          held_out = held_valid_q;
          pair_out = 1'b1;
          pair_last = pad_high;
          pair_empty = pad_high ? {2'b00, pad[1:0]} : 4'd0;
          half_out = !pad_high;
        end
      endcase
    end

    // beats past the 18th belong to a packet that is too long anyway
    held_out = held_out && (words_q <= 6'(MAX_WORDS + 1));
    pair_out = pair_out && (words_q <= 6'(MAX_WORDS - 3));
    half_out = half_out && (words_q <= 6'(MAX_WORDS - 3));
  end

  function automatic logic [127:0] keep_bytes(input logic [127:0] data, input logic [3:0] empty);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[127 - 8 * k -: 8] = (5'(k) < (5'd16 - {1'b0, empty})) ? data[127 - 8 * k -: 8] : 8'h00;
    end
    return result;
  endfunction

  // packet state
  logic processing;

  assign processing = column_valid_q || flush_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      open_q <= 1'b0;
      words_q <= '0;
      held_valid_q <= 1'b0;
    end else if (flush_q) begin
      open_q <= 1'b0;
      words_q <= '0;
      held_valid_q <= 1'b0;
    end else if (column_valid_q) begin
      open_q <= sop_found || (open_q && all_data);
      held_valid_q <= open_q && all_data;
      if (sop_found) begin
        words_q <= '0;
      end else if (open_q && all_data && (words_q <= 6'(MAX_WORDS + 1))) begin
        words_q <= words_q + 6'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid_q && open_q && all_data) begin
      held_q <= {column_q[2][63:0], column_q[3][63:0]};
    end
  end

  // column summary
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      info_valid <= 1'b0;
      info_flush <= 1'b0;
      info_lane_symbol <= '0;
      info_lane_error <= '0;
      info_sop <= 1'b0;
      info_sop_lane <= '0;
      info_begin <= 1'b0;
      info_end <= 1'b0;
      info_end_normal <= 1'b0;
      info_end_legal <= 1'b0;
      info_end_length <= '0;
      info_end_crc <= '0;
      ev_bad_codeword <= 1'b0;
    end else begin
      info_valid <= processing;
      info_flush <= flush_q;
      info_lane_symbol <= column_valid_q ? is_symbol : 4'b0;
      info_lane_error <= column_valid_q ? (is_bad | stray_data | extra_sop) : 4'b0;
      info_sop <= column_valid_q && sop_found;
      info_sop_lane <= sop_lane;
      info_begin <= processing && open_q && fresh;
      info_end <= flush_q ? open_q : (column_valid_q && end_here);
      info_end_normal <= column_valid_q && end_normal;
      info_end_legal <= column_valid_q && legal;
      info_end_length <= length;
      info_end_crc <= end_crc;
      ev_bad_codeword <= column_valid_q && (|(is_bad | stray_data | extra_sop));
    end
  end

  // beats in three fixed slots after the column
  logic [127:0] pair_data;
  logic [127:0] half_data;

  assign pair_data = {column_q[0][63:0], column_q[1][63:0]};
  assign half_data = {plan_upper_q ? column_q[2][63:0] : column_q[0][63:0], 64'h0};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase_q <= '0;
      plan_valid_q <= '0;
      plan_first_q <= '0;
      plan_empty_q <= '0;
      plan_upper_q <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= '0;
    end else begin
      if (column_valid_q) begin
        phase_q <= 2'd1;
        plan_valid_q <= {half_out, pair_out};
        plan_first_q <= {fresh && !pair_out, fresh};
        plan_empty_q <= {half_empty, pair_last ? pair_empty : 4'd0};
        plan_upper_q <= end_lane == 2'd3;
        beat_valid <= held_out;
        beat_first <= 1'b0;
        beat_data <= keep_bytes(held_q, held_last ? held_empty : 4'd0);
      end else if (phase_q == 2'd1) begin
        phase_q <= 2'd2;
        beat_valid <= plan_valid_q[1];
        beat_first <= plan_first_q[1];
        beat_data <= keep_bytes(pair_data, plan_empty_q[1]);
      end else if (phase_q == 2'd2) begin
        phase_q <= 2'd0;
        beat_valid <= plan_valid_q[2];
        beat_first <= plan_first_q[2];
        beat_data <= keep_bytes(half_data, plan_empty_q[2]);
      end else begin
        beat_valid <= 1'b0;
        beat_first <= 1'b0;
      end
    end
  end

endmodule

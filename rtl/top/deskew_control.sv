module deskew_control
  import calmar_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,

  input  logic [3:0][66:0]     rxl_block,
  input  logic [3:0]           rxl_marker,
  output logic [3:0]           rxl_pop,
  output logic [3:0]           rxl_realign,

  input  logic [3:0]           sts_locked,
  input  logic [3:0]           sts_seeded,
  input  logic [3:0]           sts_underflow,
  input  logic [3:0]           sts_overflow,

  input  logic                 column_ready,
  output logic                 column_valid,
  output logic                 column_flush,
  output logic [3:0][65:0]     column_codeword,

  output logic                 lanes_aligned,
  output logic [3:0]           lanes_locked,
  output logic [3:0]           lanes_seeded,
  output logic                 ev_realign,
  output logic [3:0]           ev_tx_underflow,
  output logic [3:0]           ev_rx_overflow
);

  // A lane that holds a marker longer than the partner's skew allows is one
  // marker behind the others, so it is popped and realigned to the next one.
  localparam int HOLD_LIMIT = (BUFFER_BLOCKS - 2) * 7;
  localparam int HOLD_BITS = $clog2(HOLD_LIMIT + 1);

  logic [3:0][66:0] head_q;
  logic [3:0]       marker_q;
  logic [3:0]       locked_q;
  logic             aligned_q;
  logic [1:0]       settle_q;
  logic [HOLD_BITS-1:0] hold_q;
  logic             start_q;

  logic [3:0] head_valid;
  logic [3:0] head_marker;
  logic [3:0] head_data;
  logic [3:0] lane_number_good;
  logic       all_valid;
  logic       any_marker;
  logic       all_marker;
  logic       markers_agree;
  logic       all_locked;
  logic       decide;
  logic       misaligned;
  logic       pop_marker;
  logic [3:0] head_idle;
  logic       all_idle;
  logic       pop_idle;
  logic       release_column;
  logic       lock_column;
  logic       hold_expired;
  logic [3:0] pop_next;
  logic [3:0] realign_next;

  // lane outputs on entry
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_q <= '0;
      marker_q <= '0;
      locked_q <= '0;
      lanes_seeded <= '0;
      ev_tx_underflow <= '0;
      ev_rx_overflow <= '0;
    end else begin
      head_q <= rxl_block;
      marker_q <= rxl_marker;
      locked_q <= sts_locked;
      lanes_seeded <= sts_seeded;
      ev_tx_underflow <= sts_underflow;
      ev_rx_overflow <= sts_overflow;
    end
  end

  // head classification
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] kind;
      logic [1:0] lane_number;
      head_valid[i] = 1'(head_q[i] >> 66);
      kind = 4'(head_q[i] >> 60);
      lane_number = 2'(head_q[i] >> 56);
      head_marker[i] = head_valid[i] & marker_q[i];
      head_data[i] = head_valid[i] & !marker_q[i];
      head_idle[i] = head_data[i] & (2'(head_q[i] >> 64) == TYPE_CONTROL) & (kind == KIND_IDLE);
      lane_number_good[i] = (kind != KIND_STATUS) || (lane_number == 2'(i));
    end
  end

  assign all_valid = &head_valid;
  assign any_marker = |head_marker;
  assign all_marker = &head_marker;
  assign all_locked = &locked_q;
  assign markers_agree = (head_q[0][63:60] == head_q[1][63:60])
                       & (head_q[0][63:60] == head_q[2][63:60])
                       & (head_q[0][63:60] == head_q[3][63:60])
                       & (&lane_number_good);

  // heads are stale for three cycles after a pop or realign
  assign decide = (settle_q == 2'd0) & !start_q;

  // aligned state
  assign misaligned = aligned_q & decide
                    & (!all_locked
                       | (all_valid & any_marker & !all_marker)
                       | (all_marker & !markers_agree));
  assign pop_marker = aligned_q & decide & !misaligned & all_marker;

  // tx_sequencer sends whole idle columns wherever a transmit FIFO runs low,
  // inside packets too, so they are dropped here like markers
  assign all_idle = &head_idle;
  assign pop_idle = aligned_q & decide & !misaligned & all_idle;
  assign release_column = aligned_q & decide & !misaligned & all_valid & !any_marker & !all_idle & column_ready;

  // aligning state
  assign lock_column = !aligned_q & decide & all_marker & markers_agree & all_locked;
  assign hold_expired = hold_q == HOLD_BITS'(HOLD_LIMIT);

  always_comb begin
    pop_next = '0;
    realign_next = '0;
    if (start_q || misaligned) begin
      realign_next = 4'hF;
    end else if (pop_marker || pop_idle || release_column || lock_column) begin
      pop_next = 4'hF;
    end else if (!aligned_q && decide) begin
      if (all_marker) begin
        pop_next = 4'hF;
      end else if (any_marker && hold_expired) begin
        pop_next = head_marker;
      end else begin
        realign_next = head_data;
      end
    end
  end

  // lane controls and state
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rxl_pop <= '0;
      rxl_realign <= '0;
      aligned_q <= 1'b0;
      settle_q <= '0;
      hold_q <= '0;
      start_q <= 1'b1;
      ev_realign <= 1'b0;
    end else begin
      rxl_pop <= pop_next;
      rxl_realign <= realign_next;
      start_q <= 1'b0;
      ev_realign <= misaligned;

      if (misaligned) begin
        aligned_q <= 1'b0;
      end else if (lock_column) begin
        aligned_q <= 1'b1;
      end

      if (|pop_next || |realign_next) begin
        settle_q <= 2'd3;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end

      if (aligned_q || !any_marker || all_marker || (|pop_next)) begin
        hold_q <= '0;
      end else if (!hold_expired) begin
        hold_q <= hold_q + 1'b1;
      end
    end
  end

  // column to the destriper, straight from the entry registers
  assign column_valid = release_column;
  assign column_flush = misaligned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_codeword[i] = 66'(head_q[i]);
    end
  end

  assign lanes_aligned = aligned_q;
  assign lanes_locked = locked_q;

endmodule

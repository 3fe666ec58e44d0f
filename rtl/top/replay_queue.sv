module replay_queue
  import calmar_pkg::*;
#(
  parameter int BEAT_SLOTS = 2,
  parameter int PACKET_SLOTS = 4
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             test_mode,

  input  logic             fab_in_valid,
  output logic             fab_in_ready,
  input  logic [127:0]     fab_in_data,
  input  logic [2:0]       fab_in_vc,
  input  logic             fab_in_sop,
  input  logic             fab_in_eop,
  input  logic [3:0]       fab_in_empty,
  output logic [7:0]       fab_in_space,

  input  logic             rx_ack_valid,
  input  logic [1:0]       rx_ack_kind,
  input  logic [2:0]       rx_ack_vc,
  input  logic [4:0]       rx_ack_ackid,
  input  logic             rx_ack_tag,
  input  logic             rx_credit_valid,
  input  logic [2:0]       rx_credit_vc,
  input  logic [7:0]       rx_credit_count,
  input  logic [15:0]      cfg_ack_timeout,

  output logic [7:0]       vc_stored,
  output logic [7:0]       vc_window,
  output logic [7:0]       vc_credit,
  output logic [7:0]       vc_blocked,
  output logic             select_enable,
  input  logic [7:0]       grant,

  output logic             tx_desc_valid,
  output logic [2:0]       tx_desc_vc,
  output logic [4:0]       tx_desc_ackid,
  output logic             tx_desc_tag,
  output logic [3:0]       tx_desc_length,
  output logic             tx_beat_valid,
  output logic [127:0]     tx_beat_data,
  output logic             tx_beat_last,
  input  logic [1:0]       tx_beat_free,
  input  logic             tx_packet_done,
  output logic             tx_packet_waiting,
  output logic [7:0]       tx_link_request,
  output logic [7:0]       tx_vc_tag,

  output logic [7:0][7:0]  tx_vc_credit,
  output logic [7:0][4:0]  tx_vc_send,
  output logic [7:0][4:0]  tx_vc_oldest,
  output logic [7:0][4:0]  tx_vc_next,
  output logic             ev_rewind,
  output logic             ev_fab_in_error
);

  localparam int STAGING_DEPTH = 4;
  localparam int PACKET_BEATS_MAX = (MAX_PACKET_BYTES + 15) / 16;

  // A packet is taken only into a bank with room for its largest size and one
  // position more, because a ring of 256 positions that is full reads as empty.
  localparam logic [8:0] TAKE_FILL_MAX = 9'(BANK_WORDS - PACKET_BEATS_MAX - 2);

  // fab_in_space counts every beat up to the one in the input register
  localparam logic [8:0] SPACE_FILL_MAX = 9'(BANK_WORDS - SPACE_BEATS);
  localparam logic [4:0] SPACE_PACKETS_MAX = 5'(MAX_OUTSTANDING - 4);

  // fabric input registers
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [2:0]   in_vc_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic [3:0]   in_empty_q;
  logic         ready_q;

  // packet being taken
  logic         stream_in_packet_q;
  logic         stream_discard_q;
  logic [2:0]   stream_vc_q;
  logic [4:0]   stream_beats_q;
  logic [7:0]   stream_start_q;
  logic [7:0]   stream_address_q;

  logic         take_room;
  logic         take_push;
  logic         take_commit;
  logic         take_error;
  logic         stream_in_packet_next;
  logic         stream_discard_next;
  logic [7:0]   take_start;
  logic [7:0]   take_address;
  logic [4:0]   take_beats;
  logic [8:0]   take_length;
  logic         take_too_long;
  logic [127:0] take_data;

  // write staging: data beats, and the header of each packet written after its last beat
  logic [127:0] staged_data_q [STAGING_DEPTH];
  logic [2:0]   staged_vc_q [STAGING_DEPTH];
  logic [7:0]   staged_address_q [STAGING_DEPTH];
  logic         staged_last_q [STAGING_DEPTH];
  logic [1:0]   staged_read_q;
  logic [1:0]   staged_write_q;
  logic [3:0]   staged_count_q;
  logic [3:0]   staged_count_next;
  logic [2:0]   header_vc_q [STAGING_DEPTH];
  logic [7:0]   header_address_q [STAGING_DEPTH];
  logic [8:0]   header_length_q [STAGING_DEPTH];
  logic [1:0]   header_read_q;
  logic [1:0]   header_write_q;
  logic         header_turn_q;

  logic         write_candidate;
  logic [2:0]   write_vc;
  logic [7:0]   write_address;
  logic [127:0] write_candidate_data;
  logic         write_go;
  logic         staged_pop;
  logic         header_pop;
  logic [127:0] write_data_q;

  // per-packet table, indexed by ackID[3:0]
  logic [7:0]   start_table_q [8][16];
  logic [3:0]   length_table_q [8][16];

  // acknowledgement and credit, from the registers at rx_control's output
  logic         ack_valid;
  logic [1:0]   ack_kind;
  logic [2:0]   ack_vc;
  logic [4:0]   ack_ackid;
  logic         ack_tag;
  logic         credit_valid;
  logic [2:0]   credit_vc;
  logic [7:0]   credit_count;

  logic [7:0]   ack_view_start [16];
  logic [7:0]   ack_start;
  logic [7:0]   ack_end;

  // per-VC sender state
  logic [4:0]   oldest_q [8];
  logic [4:0]   send_q [8];
  logic [4:0]   stored_q [8];
  logic [4:0]   taken_q [8];
  logic         tag_q [8];
  logic [7:0]   send_position_q [8];
  logic [7:0]   send_end_q [8];
  logic [7:0]   freed_q [8];
  logic [7:0]   taken_end_q [8];
  logic [7:0]   retire_position_q [8];
  logic [7:0]   fill_q [8];
  logic [1:0]   last_positions_q [8];
  logic [7:0]   room;
  logic [15:0]  timer_q [8];
  logic [7:0]   term_stored_q;
  logic [7:0]   term_window_q;
  logic [7:0]   term_credit_q;

  logic [7:0]   hit;
  logic [7:0]   retire;
  logic [7:0]   retire_moves;
  logic [7:0]   restart_q;
  logic [7:0]   rewind;
  logic [7:0]   stored_now;
  logic [7:0]   commit_now;
  logic [4:0]   ack_oldest;
  logic [4:0]   ack_offset;
  logic [4:0]   ack_sent;
  logic         ack_accepted;
  logic         ack_refused;
  logic         ack_retire;
  logic         ack_rewind;
  logic [4:0]   ack_oldest_next;
  logic         ack_retire_moves;
  logic [2:0]   select_vc;
  logic [4:0]   select_following;
  logic [7:0]   select_following_end;

  // selection and read
  logic [7:0]   select_q;
  logic         select_any;
  logic         read_free_q;
  logic         packet_ok_q;
  logic [2:0]   packet_credit_q;
  logic         read_active_q;
  logic [7:0]   read_vc_q;
  logic [7:0]   read_next_q;
  logic [7:0]   read_end_q;
  logic [2:0]   beat_credit_q;

  logic         read_active;
  logic [7:0]   read_vc;
  logic [7:0]   read_address;
  logic [7:0]   read_end;
  logic [7:0]   select_first;
  logic [7:0]   select_end;
  logic         read_issue;
  logic         read_last;
  logic         read_active_next;
  logic         granted;

  logic [7:0]   bank_enable_q;
  logic [7:0]   bank_write_q;
  logic [7:0]   bank_address_q [8];
  logic [127:0] bank_read_data [8];

  logic [7:0]   issued_vc_q;
  logic         issued_valid_q;
  logic         issued_last_q;
  logic [7:0]   fetched_vc_q;
  logic         fetched_valid_q;
  logic         fetched_last_q;
  logic [127:0] fetched_data;

  // Fabric port registers. Each fab_in input goes into its own register and
  // nowhere else, because the input delay leaves no time for logic.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fab_in_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= fab_in_data;
    in_vc_q <= fab_in_vc;
    in_sop_q <= fab_in_sop;
    in_eop_q <= fab_in_eop;
    in_empty_q <= fab_in_empty;
  end

  // checks and bank position of the beat
  assign take_room = room[in_vc_q] && (5'(taken_q[in_vc_q] - oldest_q[in_vc_q]) < 5'(MAX_OUTSTANDING));
  assign take_beats = in_sop_q ? 5'd1 : stream_beats_q + 5'd1;
  assign take_length = {take_beats, 4'd0} - 9'(in_empty_q);
  // only an eighteenth beat can end past the largest length, so no length compare is needed
  assign take_too_long = !in_sop_q
                      && ((stream_beats_q == 5'(PACKET_BEATS_MAX))
                       || (in_eop_q && (stream_beats_q == 5'(PACKET_BEATS_MAX - 1)) && (in_empty_q < 4'(16 * PACKET_BEATS_MAX - MAX_PACKET_BYTES))));
  assign take_start = in_sop_q ? taken_end_q[in_vc_q] : stream_start_q;
  assign take_address = in_sop_q ? taken_end_q[in_vc_q] + 8'd1 : stream_address_q;

  // a malformed packet runs to its next eop, and everything up to there is dropped
  always_comb begin
    take_push = 1'b0;
    take_error = 1'b0;
    stream_in_packet_next = stream_in_packet_q;
    stream_discard_next = stream_discard_q;
    if (in_valid_q) begin
      if (stream_discard_q) begin
        stream_discard_next = !in_eop_q;
      end else if (in_sop_q && stream_in_packet_q) begin
        take_error = 1'b1;
        stream_in_packet_next = 1'b0;
        stream_discard_next = !in_eop_q;
      end else if (in_sop_q) begin
        if (take_room && !take_too_long) begin
          take_push = 1'b1;
          stream_in_packet_next = !in_eop_q;
          stream_discard_next = 1'b0;
        end else begin
          take_error = 1'b1;
          stream_in_packet_next = 1'b0;
          stream_discard_next = !in_eop_q;
        end
      end else if (stream_in_packet_q) begin
        if ((in_vc_q != stream_vc_q) || take_too_long) begin
          take_error = 1'b1;
          stream_in_packet_next = 1'b0;
          stream_discard_next = !in_eop_q;
        end else begin
          take_push = 1'b1;
          stream_in_packet_next = !in_eop_q;
        end
      end else begin
        take_error = 1'b1;
        stream_discard_next = !in_eop_q;
      end
    end
  end

  assign take_commit = take_push && in_eop_q;

  // unused bytes of the last beat are stored as zero
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      take_data[127 - 8 * b -: 8] = (in_eop_q && (5'(b) >= 5'd16 - 5'(in_empty_q))) ? 8'h00 : in_data_q[127 - 8 * b -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stream_in_packet_q <= 1'b0;
      stream_discard_q <= 1'b0;
      stream_beats_q <= '0;
      ev_fab_in_error <= 1'b0;
    end else begin
      stream_in_packet_q <= stream_in_packet_next;
      stream_discard_q <= stream_discard_next;
      ev_fab_in_error <= take_error;
      if (take_push) begin
        stream_beats_q <= take_beats;
      end
    end
  end

  logic stream_clk;

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (take_push),
    .test_mode (test_mode),
    .gclk      (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_vc_q <= in_vc_q;
    stream_start_q <= take_start;
    stream_address_q <= take_address + 8'd1;
  end

  // staging queues
  assign staged_count_next = staged_count_q + 4'(take_push) - 4'(staged_pop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      staged_read_q <= '0;
      staged_write_q <= '0;
      staged_count_q <= '0;
      header_read_q <= '0;
      header_write_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (take_push) begin
        staged_write_q <= staged_write_q + 2'd1;
      end
      if (staged_pop) begin
        staged_read_q <= staged_read_q + 2'd1;
      end
      if (take_commit) begin
        header_write_q <= header_write_q + 2'd1;
      end
      if (header_pop) begin
        header_read_q <= header_read_q + 2'd1;
      end
      staged_count_q <= staged_count_next;

      // a beat can arrive in each of the next two cycles before this ready is seen
      ready_q <= (staged_count_next + 4'(ready_q)) <= 4'(STAGING_DEPTH - 2);
    end
  end

  assign fab_in_ready = ready_q;

  // each entry loads through its own clock gate instead of a mux per bit
  for (genvar e = 0; e < STAGING_DEPTH; e++) begin : g_staging
    logic staged_clk;
    logic header_clk;

    clock_gate u_staged_gate (
      .clk       (clk),
      .enable    (take_push && (staged_write_q == 2'(e))),
      .test_mode (test_mode),
      .gclk      (staged_clk)
    );

    logic [127:0] data_q;
    logic [2:0]   vc_q;
    logic [7:0]   address_q;
    logic         last_q;

    always_ff @(posedge staged_clk) begin
      data_q <= take_data;
      vc_q <= in_vc_q;
      address_q <= take_address;
      last_q <= in_eop_q;
    end

    assign staged_data_q[e] = data_q;
    assign staged_vc_q[e] = vc_q;
    assign staged_address_q[e] = address_q;
    assign staged_last_q[e] = last_q;

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    (take_commit && (header_write_q == 2'(e))),
      .test_mode (test_mode),
      .gclk      (header_clk)
    );

    logic [2:0] header_vc_entry_q;
    logic [7:0] header_address_entry_q;
    logic [8:0] header_length_entry_q;

    always_ff @(posedge header_clk) begin
      header_vc_entry_q <= in_vc_q;
      header_address_entry_q <= take_start;
      header_length_entry_q <= take_length;
    end

    assign header_vc_q[e] = header_vc_entry_q;
    assign header_address_q[e] = header_address_entry_q;
    assign header_length_q[e] = header_length_entry_q;
  end

  // bank writes wait for any transmit read of the same bank
  always_comb begin
    if (header_turn_q) begin
      write_candidate = 1'b1;
      write_vc = header_vc_q[header_read_q];
      write_address = header_address_q[header_read_q];
      write_candidate_data = {116'h0, header_vc_q[header_read_q], header_length_q[header_read_q]};
    end else begin
      write_candidate = staged_count_q != '0;
      write_vc = staged_vc_q[staged_read_q];
      write_address = staged_address_q[staged_read_q];
      write_candidate_data = staged_data_q[staged_read_q];
    end
  end

  assign write_go = write_candidate && !(read_issue && read_vc[write_vc]);
  assign staged_pop = write_go && !header_turn_q;
  assign header_pop = write_go && header_turn_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      header_turn_q <= 1'b0;
    end else if (write_go) begin
      header_turn_q <= !header_turn_q && staged_last_q[staged_read_q];
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_go),
    .test_mode (test_mode),
    .gclk      (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_candidate_data;
  end

  // packet table, one clock gate per entry
  for (genvar v = 0; v < 8; v++) begin : g_table
    for (genvar i = 0; i < 16; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (take_commit && (in_vc_q == 3'(v)) && (taken_q[v][3:0] == 4'(i))),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      logic [7:0] start_q;
      logic [3:0] length_q;

      always_ff @(posedge entry_clk) begin
        start_q <= take_start;
        length_q <= take_length[3:0];
      end

      assign start_table_q[v][i] = start_q;
      assign length_table_q[v][i] = length_q;
    end
  end

  // acknowledgements and credits, decoded straight from rx_control's registers
  assign ack_valid = rx_ack_valid;
  assign ack_kind = rx_ack_kind;
  assign ack_vc = rx_ack_vc;
  assign ack_ackid = rx_ack_ackid;
  assign ack_tag = rx_ack_tag;
  assign credit_valid = rx_credit_valid;
  assign credit_vc = rx_credit_vc;
  assign credit_count = rx_credit_count;

  // start of the acknowledged packet and of the one after it
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ack_view_start[i] = start_table_q[ack_vc][i];
    end
  end

  assign ack_start = (ack_ackid == taken_q[ack_vc]) ? taken_end_q[ack_vc] : ack_view_start[ack_ackid[3:0]];
  assign ack_end = (ack_ackid + 5'd1 == taken_q[ack_vc]) ? taken_end_q[ack_vc] : ack_view_start[ack_ackid[3:0] + 4'd1];

  // one acknowledgement a cycle, so its window checks are made once on the VC's state
  assign ack_oldest = oldest_q[ack_vc];
  assign ack_offset = ack_ackid - ack_oldest;
  assign ack_sent = send_q[ack_vc] - ack_oldest;
  assign ack_accepted = (ack_kind == ACK_ACCEPTED) && (ack_offset < ack_sent);
  assign ack_refused = ack_kind == ACK_NOT_ACCEPTED;
  assign ack_retire = ack_accepted || (ack_refused && (ack_offset <= ack_sent));
  assign ack_rewind = ack_refused && (ack_offset <= ack_sent) && (ack_tag != tag_q[ack_vc]);
  assign ack_oldest_next = ack_accepted ? ack_ackid + 5'd1 : ack_ackid;
  assign ack_retire_moves = ack_retire && (ack_oldest_next != ack_oldest);

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      hit[v] = ack_valid && (ack_vc == 3'(v));
      retire[v] = hit[v] && ack_retire;
      rewind[v] = hit[v] && ack_rewind;
      retire_moves[v] = hit[v] && ack_retire_moves;
      stored_now[v] = header_pop && (write_vc == 3'(v));
      commit_now[v] = take_commit && (in_vc_q == 3'(v));
    end
  end

  // end of the packet after the one being selected, read once for the selected VC
  always_comb begin
    select_vc = '0;
    for (int v = 0; v < 8; v++) begin
      if (select_q[v]) begin
        select_vc = 3'(v);
      end
    end
  end

  assign select_following = send_q[select_vc] + 5'd2;
  assign select_following_end = (select_following == taken_q[select_vc]) ? taken_end_q[select_vc] : start_table_q[select_vc][select_following[3:0]];

  // per-VC sender state
  for (genvar v = 0; v < 8; v++) begin : g_vc
    logic [4:0] send_next;
    logic [4:0] unacknowledged;
    logic       stored;
    logic       window;
    logic       credit;
    logic       forced;

    assign send_next = select_q[v] ? send_q[v] + 5'd1 : send_q[v];

    // pointers that move on their own events load through clock gates
    logic       retire_clk;
    logic       taken_clk;
    logic       stored_clk;
    logic       freed_clk;
    logic [4:0] oldest_entry_q;
    logic [7:0] retire_position_entry_q;
    logic [4:0] taken_entry_q;
    logic [7:0] taken_end_entry_q;
    logic [4:0] stored_entry_q;
    logic [7:0] freed_entry_q;

    clock_gate u_retire_gate (
      .clk       (clk),
      .enable    (retire[v] || !srst_n),
      .test_mode (test_mode),
      .gclk      (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      if (!srst_n) begin
        oldest_entry_q <= '0;
        retire_position_entry_q <= '0;
      end else begin
        oldest_entry_q <= ack_oldest_next;
        retire_position_entry_q <= ack_accepted ? ack_end : ack_start;
      end
    end

    clock_gate u_taken_gate (
      .clk       (clk),
      .enable    (commit_now[v] || !srst_n),
      .test_mode (test_mode),
      .gclk      (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
      if (!srst_n) begin
        taken_entry_q <= '0;
        taken_end_entry_q <= '0;
      end else begin
        taken_entry_q <= taken_entry_q + 5'd1;
        taken_end_entry_q <= take_address + 8'd1;
      end
    end

    clock_gate u_stored_gate (
      .clk       (clk),
      .enable    (stored_now[v] || !srst_n),
      .test_mode (test_mode),
      .gclk      (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      if (!srst_n) begin
        stored_entry_q <= '0;
      end else begin
        stored_entry_q <= stored_entry_q + 5'd1;
      end
    end

    clock_gate u_freed_gate (
      .clk       (clk),
      .enable    ((credit_valid && (credit_vc == 3'(v))) || !srst_n),
      .test_mode (test_mode),
      .gclk      (freed_clk)
    );

    always_ff @(posedge freed_clk) begin
      if (!srst_n) begin
        freed_entry_q <= '0;
      end else begin
        freed_entry_q <= credit_count;
      end
    end

    assign oldest_q[v] = oldest_entry_q;
    assign retire_position_q[v] = retire_position_entry_q;
    assign taken_q[v] = taken_entry_q;
    assign taken_end_q[v] = taken_end_entry_q;
    assign stored_q[v] = stored_entry_q;
    assign freed_q[v] = freed_entry_q;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        send_q[v] <= '0;
        tag_q[v] <= 1'b0;
        send_position_q[v] <= '0;
        send_end_q[v] <= '0;
      end else begin

        // a rewind overrides the update of a grant in flight; it is decided late,
        // so both outcomes are prepared and the rewind picks one
        if (rewind[v]) begin
          tag_q[v] <= ack_tag;
          send_q[v] <= ack_ackid;
          send_position_q[v] <= ack_start;
          send_end_q[v] <= (commit_now[v] && (taken_q[v] == ack_ackid)) ? take_address + 8'd1 : ack_end;
        end else begin
          send_q[v] <= send_next;
          if (select_q[v]) begin
            send_position_q[v] <= send_end_q[v];
          end

          // the end of packet R is known once R has been taken whole
          if (commit_now[v] && (taken_q[v] == send_next)) begin
            send_end_q[v] <= take_address + 8'd1;
          end else if (select_q[v]) begin
            send_end_q[v] <= select_following_end;
          end
        end
      end
    end

    // eligibility terms for the next cycle; a selected VC sits out while its state moves
    assign unacknowledged = send_q[v] - oldest_q[v];
    assign stored = send_q[v] != stored_q[v];
    assign window = !unacknowledged[4];
    assign credit = 8'(send_end_q[v] - freed_q[v]) <= 8'(RX_VC_BEATS);

    // a rewound packet was sent before, so it has credit and is stored
    assign forced = rewind[v] && ((ack_ackid != send_q[v]) || select_q[v]);

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        term_stored_q[v] <= 1'b0;
        term_window_q[v] <= 1'b0;
        term_credit_q[v] <= 1'b0;
      end else begin
        term_stored_q[v] <= forced || (!select_q[v] && stored);
        term_window_q[v] <= forced || (!select_q[v] && window);
        term_credit_q[v] <= forced || (!select_q[v] && credit);
      end
    end

    // bank fill, counting the packet being taken
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        fill_q[v] <= '0;
      end else begin
        fill_q[v] <= ((stream_in_packet_q && (stream_vc_q == 3'(v))) ? stream_address_q : taken_end_q[v]) - retire_position_q[v];
      end
    end

    // bank positions of the beats that fill_q does not count yet: the beat of
    // the cycle before and the one in the input register
    logic [1:0] in_positions;
    logic [2:0] pending;

    assign in_positions = (in_valid_q && (in_vc_q == 3'(v))) ? (in_sop_q ? 2'd2 : 2'd1) : 2'd0;
    assign pending = 3'(last_positions_q[v]) + 3'(in_positions);
    assign room[v] = (9'(fill_q[v]) + 9'(last_positions_q[v])) <= TAKE_FILL_MAX;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        last_positions_q[v] <= '0;
        fab_in_space[v] <= 1'b0;
      end else begin
        last_positions_q[v] <= in_positions;
        fab_in_space[v] <= ((9'(fill_q[v]) + 9'(pending)) <= SPACE_FILL_MAX) && (5'(taken_q[v] - oldest_q[v]) <= SPACE_PACKETS_MAX);
      end
    end

    // acknowledgement timeout, restarted a cycle after a retire or rewind
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        restart_q[v] <= 1'b0;
      end else begin
        restart_q[v] <= retire_moves[v] || rewind[v];
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        timer_q[v] <= '0;
        tx_link_request[v] <= 1'b0;
      end else begin
        tx_link_request[v] <= 1'b0;
        if ((unacknowledged == 5'd0) || restart_q[v]) begin
          timer_q[v] <= '0;
        end else if (timer_q[v] >= cfg_ack_timeout - 16'd1) begin
          timer_q[v] <= '0;
          tx_link_request[v] <= 1'b1;
        end else begin
          timer_q[v] <= timer_q[v] + 16'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        tx_vc_credit[v] <= 8'(RX_VC_BEATS);
      end else begin
        tx_vc_credit[v] <= freed_q[v] + 8'(RX_VC_BEATS) - send_position_q[v];
      end
    end

    assign tx_vc_send[v] = send_q[v];
    assign tx_vc_oldest[v] = oldest_q[v];
    assign tx_vc_next[v] = stored_q[v];
    assign tx_vc_tag[v] = tag_q[v];
  end

  // Arbiter interface: terms are registers, and a grant in flight blocks its
  // VC. A refusal does not, because a grant in the cycle of a rewind selects
  // from the rewound pointers, and the rewound packet is stored and has credit.
  assign vc_stored = term_stored_q;
  assign vc_window = term_window_q;
  assign vc_credit = term_credit_q;
  assign vc_blocked = select_q;
  assign select_enable = read_free_q && packet_ok_q;
  assign granted = |grant;

  // selection registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select_q <= '0;
      read_free_q <= 1'b0;
      packet_ok_q <= 1'b0;
      packet_credit_q <= 3'(PACKET_SLOTS);
    end else begin
      select_q <= grant;
      read_free_q <= !granted && !select_any && !read_active_next;
      packet_credit_q <= packet_credit_q - 3'(granted) + 3'(tx_packet_done);
      if (granted) begin
        packet_ok_q <= (packet_credit_q + 3'(tx_packet_done)) > 3'd1;
      end else begin
        packet_ok_q <= (packet_credit_q + 3'(tx_packet_done)) != 3'd0;
      end
    end
  end

  // read of the selected packet, data beats only
  assign select_any = |select_q;

  always_comb begin
    select_first = '0;
    select_end = '0;
    for (int v = 0; v < 8; v++) begin
      select_first = select_first | ({8{select_q[v]}} & (send_position_q[v] + 8'd1));
      select_end = select_end | ({8{select_q[v]}} & send_end_q[v]);
    end
  end

  assign read_active = select_any || read_active_q;
  assign read_vc = select_any ? select_q : read_vc_q;
  assign read_address = select_any ? select_first : read_next_q;
  assign read_end = select_any ? select_end : read_end_q;
  assign read_issue = read_active && (beat_credit_q != '0);
  assign read_last = read_address + 8'd1 == read_end;
  assign read_active_next = read_active && !(read_issue && read_last);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_active_q <= 1'b0;
      beat_credit_q <= 3'(BEAT_SLOTS);
      issued_valid_q <= 1'b0;
      fetched_valid_q <= 1'b0;
      tx_beat_valid <= 1'b0;
    end else begin
      read_active_q <= read_active_next;
      beat_credit_q <= beat_credit_q - 3'(read_issue) + 3'(tx_beat_free);
      issued_valid_q <= read_issue;
      fetched_valid_q <= issued_valid_q;
      tx_beat_valid <= fetched_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_vc_q <= read_vc;
    read_end_q <= read_end;
    read_next_q <= read_issue ? read_address + 8'd1 : read_address;
    issued_vc_q <= read_vc;
    issued_last_q <= read_last;
    fetched_vc_q <= issued_vc_q;
    fetched_last_q <= issued_last_q;
  end

  // bank address registers beside each bank; the transmit read goes first
  for (genvar v = 0; v < 8; v++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_issue && read_vc[v];
    assign write_here = write_go && (write_vc == 3'(v));

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        bank_enable_q[v] <= 1'b0;
        bank_write_q[v] <= 1'b0;
      end else begin
        bank_enable_q[v] <= read_here || write_here;
        bank_write_q[v] <= write_here;
      end
    end

    logic address_clk;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read_here || write_here),
      .test_mode (test_mode),
      .gclk      (address_clk)
    );

    logic [7:0] address_q;

    always_ff @(posedge address_clk) begin
      if (read_here) begin
        address_q <= read_address;
      end else begin
        address_q <= write_address;
      end
    end

    assign bank_address_q[v] = address_q;

    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable_q[v]),
      .write      (bank_write_q[v]),
      .address    (bank_address_q[v]),
      .write_data (write_data_q),
      .read_data  (bank_read_data[v])
    );
  end

  // VC read mux register
  always_comb begin
    fetched_data = '0;
    for (int v = 0; v < 8; v++) begin
      fetched_data = fetched_data | ({128{fetched_vc_q[v]}} & bank_read_data[v]);
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (fetched_valid_q),
    .test_mode (test_mode),
    .gclk      (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    tx_beat_data <= fetched_data;
    tx_beat_last <= fetched_last_q;
  end

  // descriptor of the selected packet, taken before its state moves
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_desc_valid <= 1'b0;
    end else begin
      tx_desc_valid <= select_any;
    end
  end

  always_ff @(posedge clk) begin
    if (select_any) begin
      tx_desc_vc <= '0;
      tx_desc_ackid <= '0;
      tx_desc_tag <= 1'b0;
      tx_desc_length <= '0;
      for (int v = 0; v < 8; v++) begin
        if (select_q[v]) begin
          tx_desc_vc <= 3'(v);
          tx_desc_ackid <= send_q[v];
          tx_desc_tag <= tag_q[v];
          tx_desc_length <= length_table_q[v][send_q[v][3:0]];
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_packet_waiting <= 1'b0;
      ev_rewind <= 1'b0;
    end else begin
      tx_packet_waiting <= (|(term_stored_q & term_window_q & term_credit_q)) || select_any || read_active_q;
      ev_rewind <= |rewind;
    end
  end

endmodule

module tx_control
  import calmar_pkg::*;
#(
  parameter int BEAT_SLOTS = 2,
  parameter int PACKET_SLOTS = 4
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             test_mode,

  input  logic             tx_desc_valid,
  input  logic [2:0]       tx_desc_vc,
  input  logic [4:0]       tx_desc_ackid,
  input  logic             tx_desc_tag,
  input  logic [3:0]       tx_desc_length,
  input  logic             tx_beat_valid,
  input  logic [127:0]     tx_beat_data,
  input  logic             tx_beat_last,
  output logic [1:0]       tx_beat_free,
  output logic             tx_packet_done,
  input  logic             tx_packet_waiting,
  input  logic [7:0]       tx_link_request,
  input  logic [7:0]       tx_vc_tag,

  input  logic [7:0][4:0]  rx_expected,
  input  logic [7:0]       rx_refusing,
  input  logic [7:0]       rx_tag,
  input  logic [7:0][7:0]  rx_freed,

  output logic             column_valid,
  output logic [3:0][66:0] column_block,
  input  logic             column_ready,
  input  logic [3:0]       lanes_low,

  output logic             ev_refusal_sent
);

  localparam int BEAT_BITS_INDEX = $clog2(BEAT_SLOTS);
  localparam int PACKET_BITS_INDEX = $clog2(PACKET_SLOTS);
  localparam logic [3:0] GUARD_CYCLES = 4'd8;
  localparam logic [6:0] KEEPALIVE_CYCLES = 7'd64;

  localparam logic [1:0] TAIL_NONE = 2'd0;
  localparam logic [1:0] TAIL_EOP = 2'd1;
  localparam logic [1:0] TAIL_EXTRA = 2'd2;

  localparam logic [63:0] IDLE_PAYLOAD = {KIND_IDLE, 60'h0};

  localparam logic [23:0] CRC24_POLYNOMIAL = 24'h864CFB;
  localparam logic [23:0] CRC24_INITIAL = 24'hB704CE;

  typedef logic [24*36-1:0] crc_masks_t;

  // serial CRC-24 of the 40 symbol bits above the CRC, bit 39 first
  function automatic logic [23:0] symbol_crc(input logic [39:0] fields, input logic [23:0] start);
    logic [23:0] state;
    logic feedback;
    state = start;
    for (int i = 39; i >= 0; i--) begin
      feedback = state[23] ^ fields[i];
      state = {state[22:0], 1'b0} ^ (feedback ? CRC24_POLYNOMIAL : 24'h0);
    end
    return state;
  endfunction

  // parity masks of the delimiter and report bits for each CRC bit
  function automatic crc_masks_t symbol_crc_masks();
    crc_masks_t masks;
    logic [23:0] column;
    masks = '0;
    for (int i = 0; i < 36; i++) begin
      column = symbol_crc(40'(1) << i, 24'h0);
      for (int j = 0; j < 24; j++) begin
        masks[j * 36 + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam crc_masks_t CRC24_MASKS = symbol_crc_masks();
  localparam logic [23:0] CRC24_OFFSET = symbol_crc({KIND_SYMBOL, 36'h0}, CRC24_INITIAL);

  // descriptors of packets handed over, oldest first
  logic [2:0]                   desc_vc_q [PACKET_SLOTS];
  logic [4:0]                   desc_ackid_q [PACKET_SLOTS];
  logic                         desc_tag_q [PACKET_SLOTS];
  logic [3:0]                   desc_length_q [PACKET_SLOTS];
  logic [PACKET_BITS_INDEX-1:0] desc_read_q;
  logic [PACKET_BITS_INDEX-1:0] desc_write_q;
  logic [PACKET_BITS_INDEX:0]   desc_count_q;
  logic [PACKET_BITS_INDEX-1:0] desc_following;
  logic                         desc_pop;
  logic [PACKET_SLOTS-1:0]      desc_unstarted_q;
  logic                         request_tag;

  // beat queue with its input as the youngest entry
  logic [127:0]                 beat_data_q [BEAT_SLOTS];
  logic                         beat_last_q [BEAT_SLOTS];
  logic [BEAT_BITS_INDEX-1:0]   beat_read_q;
  logic [BEAT_BITS_INDEX-1:0]   beat_write_q;
  logic [BEAT_BITS_INDEX:0]     beat_count_q;
  logic [BEAT_BITS_INDEX:0]     beat_total;
  logic [1:0]                   view_valid;
  logic [127:0]                 view_data [2];
  logic [1:0]                   view_last;
  logic [1:0]                   beats_pop;
  logic                         input_stored;

  // packet CRC and its queue
  logic                         beat_first_q;
  logic [31:0]                  crc;
  logic                         crc_fresh_q;
  logic [31:0]                  crc_next;
  logic                         crc_arriving;
  logic                         crc_early;
  logic                         crc_taken_arriving;
  logic [31:0]                  crc_saved_q [PACKET_SLOTS];
  logic [PACKET_BITS_INDEX-1:0] crc_read_q;
  logic [PACKET_BITS_INDEX-1:0] crc_write_q;
  logic [PACKET_BITS_INDEX:0]   crc_count_q;
  logic                         crc_available;
  logic [31:0]                  crc_value;
  logic                         crc_pop;
  logic                         crc_push;

  // acknowledgement and credit fields
  logic [2:0]                   fields_pop;
  logic [2:0]                   fields_count;
  logic [3:0]                   entry_link_request;
  logic [3:0][2:0]              entry_ack_vc;
  logic [3:0][2:0]              entry_credit_vc;
  logic                         news;
  logic [7:0][4:0]              expected_q;
  logic [7:0]                   refusing_q;
  logic [7:0]                   tag_q;
  logic [7:0][7:0]              freed_q;
  logic [21:0]                  report [4];
  logic [3:0]                   report_refusal;

  // column state
  logic                         in_packet_q;
  logic [1:0]                   tail_q;
  logic [3:0]                   guard_q;
  logic [6:0]                   keepalive_q;
  logic                         control_due;
  logic [1:0]                   last_words;
  logic [2:0]                   pad;
  logic                         form;
  logic                         form_control;
  logic                         form_symbol;
  logic                         in_packet_next;
  logic [1:0]                   tail_next;
  logic                         end_packet;
  logic                         start_from_head;
  logic                         start_following;
  logic [13:0]                  delimiter;
  logic [1:0]                   slot_type [4];
  logic [63:0]                  slot_payload [4];
  logic [3:0]                   slot_symbol;

  // pipeline registers
  logic                         s1_valid_q;
  logic [1:0]                   s1_type_q [4];
  logic [63:0]                  s1_payload_q [4];
  logic [3:0]                   s1_symbol_q;
  logic [13:0]                  s1_delimiter_q;
  logic [23:0]                  delimiter_crc;
  logic [23:0]                  symbol_crc_value [4];
  logic                         s1_advance;

  // descriptor queue
  assign desc_following = desc_read_q + PACKET_BITS_INDEX'(1);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      desc_read_q <= '0;
      desc_write_q <= '0;
      desc_count_q <= '0;
    end else begin
      if (tx_desc_valid) begin
        desc_write_q <= desc_write_q + PACKET_BITS_INDEX'(1);
      end
      if (desc_pop) begin
        desc_read_q <= desc_following;
      end
      desc_count_q <= desc_count_q + (PACKET_BITS_INDEX + 1)'(tx_desc_valid) - (PACKET_BITS_INDEX + 1)'(desc_pop);
    end
  end

  // descriptors still to start, counted as such in the column that starts them
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      desc_unstarted_q <= '0;
    end else begin
      for (int e = 0; e < PACKET_SLOTS; e++) begin
        if (tx_desc_valid && (desc_write_q == PACKET_BITS_INDEX'(e))) begin
          desc_unstarted_q[e] <= 1'b1;
        end else if ((start_from_head && (desc_read_q == PACKET_BITS_INDEX'(e))) || (start_following && (desc_following == PACKET_BITS_INDEX'(e)))) begin
          desc_unstarted_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_desc_valid) begin
      desc_vc_q[desc_write_q] <= tx_desc_vc;
      desc_ackid_q[desc_write_q] <= tx_desc_ackid;
      desc_tag_q[desc_write_q] <= tx_desc_tag;
      desc_length_q[desc_write_q] <= tx_desc_length;
    end
  end

  // beat queue
  assign beat_total = beat_count_q + (BEAT_BITS_INDEX + 1)'(tx_beat_valid);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      view_valid[i] = beat_total > (BEAT_BITS_INDEX + 1)'(i);
      if (beat_count_q > (BEAT_BITS_INDEX + 1)'(i)) begin
        view_data[i] = beat_data_q[beat_read_q + BEAT_BITS_INDEX'(i)];
        view_last[i] = beat_last_q[beat_read_q + BEAT_BITS_INDEX'(i)];
      end else begin
        view_data[i] = tx_beat_data;
        view_last[i] = tx_beat_last;
      end
    end
  end

  // a beat taken straight from the input is never written into the queue
  assign input_stored = tx_beat_valid && ((BEAT_BITS_INDEX + 1)'(beats_pop) <= beat_count_q);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_read_q <= '0;
      beat_write_q <= '0;
      beat_count_q <= '0;
    end else begin
      if (input_stored) begin
        beat_write_q <= beat_write_q + BEAT_BITS_INDEX'(1);
      end
      if (beats_pop != 2'd0) begin
        beat_read_q <= beat_read_q + BEAT_BITS_INDEX'(beats_pop) - BEAT_BITS_INDEX'(!input_stored && tx_beat_valid);
      end
      beat_count_q <= beat_total - (BEAT_BITS_INDEX + 1)'(beats_pop);
    end
  end

  for (genvar e = 0; e < BEAT_SLOTS; e++) begin : g_beat
    logic beat_clk;

    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (input_stored && (beat_write_q == BEAT_BITS_INDEX'(e))),
      .test_mode (test_mode),
      .gclk      (beat_clk)
    );

    logic [127:0] data_q;
    logic         last_q;

    always_ff @(posedge beat_clk) begin
      data_q <= tx_beat_data;
      last_q <= tx_beat_last;
    end

    assign beat_data_q[e] = data_q;
    assign beat_last_q[e] = last_q;
  end

  // packet CRC over the beats as they arrive
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_first_q <= 1'b1;
      crc_fresh_q <= 1'b0;
    end else begin
      if (tx_beat_valid) begin
        beat_first_q <= tx_beat_last;
      end
      crc_fresh_q <= crc_arriving && !crc_taken_arriving;
    end
  end

  pkt_crc32 u_pkt_crc32_gen (
    .clk      (clk),
    .srst_n   (srst_n),
    .in_valid (tx_beat_valid),
    .in_first (beat_first_q),
    .in_data  (tx_beat_data),
    .crc      (crc),
    .crc_next (crc_next)
  );

  // The CRC of a packet that just ended is used from the register before it
  // is queued. While no other packet waits, that of a packet whose last beat
  // arrives now is taken from the generator's next state, so that its last
  // column does not wait for the register. Under load the column waits a
  // cycle, which lets its end delimiter carry the next packet's start.
  assign crc_arriving = tx_beat_valid && tx_beat_last;
  assign crc_early = crc_arriving && !tx_packet_waiting;
  assign crc_available = (crc_count_q != '0) || crc_fresh_q || crc_early;
  assign crc_value = (crc_count_q != '0) ? crc_saved_q[crc_read_q] : (crc_fresh_q ? ~crc : ~crc_next);
  assign crc_taken_arriving = crc_pop && (crc_count_q == '0) && !crc_fresh_q;
  assign crc_push = crc_fresh_q && !(crc_pop && (crc_count_q == '0));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      crc_read_q <= '0;
      crc_write_q <= '0;
      crc_count_q <= '0;
    end else begin
      if (crc_push) begin
        crc_write_q <= crc_write_q + PACKET_BITS_INDEX'(1);
      end
      if (crc_pop && (crc_count_q != '0)) begin
        crc_read_q <= crc_read_q + PACKET_BITS_INDEX'(1);
      end
      crc_count_q <= crc_count_q + (PACKET_BITS_INDEX + 1)'(crc_push) - (PACKET_BITS_INDEX + 1)'(crc_pop && (crc_count_q != '0));
    end
  end

  for (genvar e = 0; e < PACKET_SLOTS; e++) begin : g_crc
    logic crc_clk;

    clock_gate u_crc_gate (
      .clk       (clk),
      .enable    (crc_push && (crc_write_q == PACKET_BITS_INDEX'(e))),
      .test_mode (test_mode),
      .gclk      (crc_clk)
    );

    logic [31:0] saved_q;

    always_ff @(posedge crc_clk) begin
      saved_q <= ~crc;
    end

    assign crc_saved_q[e] = saved_q;
  end

  // acknowledgement and credit fields for the next four symbols
  tx_field_queue u_field_queue (
    .clk                (clk),
    .srst_n             (srst_n),
    .rx_expected        (rx_expected),
    .rx_refusing        (rx_refusing),
    .rx_tag             (rx_tag),
    .rx_freed           (rx_freed),
    .link_request       (tx_link_request),
    .pop                (fields_pop),
    .count              (fields_count),
    .entry_link_request (entry_link_request),
    .entry_ack_vc       (entry_ack_vc),
    .entry_credit_vc    (entry_credit_vc),
    .news               (news),
    .expected_q         (expected_q),
    .refusing_q         (refusing_q),
    .tag_q              (tag_q),
    .freed_q            (freed_q)
  );

  // A packet selected before a rewind of its VC still carries the old tag.
  // Until its start delimiter has been formed, a link-request of that VC takes
  // the old tag too, so that the receiver cannot turn its tag back to the
  // packet's and accept it under a tag unlike the sender's. Only the first
  // entry needs this, because a control column waits for an empty queue.
  always_comb begin
    logic [2:0] request_vc;
    logic       stale;
    request_vc = entry_ack_vc[0];
    stale = tx_desc_valid && (tx_desc_vc == request_vc) && (tx_desc_tag != tx_vc_tag[request_vc]);
    for (int e = 0; e < PACKET_SLOTS; e++) begin
      stale = stale || (desc_unstarted_q[e] && (desc_vc_q[e] == request_vc) && (desc_tag_q[e] != tx_vc_tag[request_vc]));
    end
    request_tag = tx_vc_tag[request_vc] ^ stale;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] ack_vc;
      logic [2:0] credit_vc;
      ack_vc = entry_ack_vc[i];
      credit_vc = entry_credit_vc[i];
      report_refusal[i] = !entry_link_request[i] && refusing_q[ack_vc];
      if (entry_link_request[i]) begin
        report[i] = {ACK_LINK_REQUEST, ack_vc, 5'd0, (i == 0) ? request_tag : tx_vc_tag[ack_vc], credit_vc, freed_q[credit_vc]};
      end else if (refusing_q[ack_vc]) begin
        report[i] = {ACK_NOT_ACCEPTED, ack_vc, expected_q[ack_vc], tag_q[ack_vc], credit_vc, freed_q[credit_vc]};
      end else begin
        report[i] = {ACK_ACCEPTED, ack_vc, expected_q[ack_vc] - 5'd1, tag_q[ack_vc], credit_vc, freed_q[credit_vc]};
      end
    end
  end

  // codewords of the last beat: 1, 2, or 2 and a codeword holding only the CRC
  always_comb begin
    logic [3:0] length;
    length = desc_length_q[desc_read_q];
    if ((length != 4'd0) && (length <= 4'd4)) begin
      last_words = 2'd1;
    end else if ((length != 4'd0) && (length <= 4'd12)) begin
      last_words = 2'd2;
    end else begin
      last_words = 2'd3;
    end
    pad = 3'd4 - length[2:0];
  end

  // control column only on quiet lanes with news, or to keep the link reporting
  assign control_due = !tx_packet_waiting
                    && (desc_count_q == '0)
                    && (fields_count == 3'd4)
                    && (guard_q == GUARD_CYCLES)
                    && (((&lanes_low) && news) || (keepalive_q == KEEPALIVE_CYCLES));

  // next column
  always_comb begin
    form = 1'b0;
    form_control = 1'b0;
    end_packet = 1'b0;
    start_from_head = 1'b0;
    beats_pop = 2'd0;
    crc_pop = 1'b0;
    in_packet_next = in_packet_q;
    tail_next = tail_q;
    for (int s = 0; s < 4; s++) begin
      slot_type[s] = TYPE_CONTROL;
      slot_payload[s] = IDLE_PAYLOAD;
      slot_symbol[s] = 1'b0;
    end

    if (s1_advance) begin
      if (in_packet_q) begin
        if (tail_q == TAIL_EOP) begin
          if (fields_count != 3'd0) begin
            form = 1'b1;
            end_packet = 1'b1;
            slot_symbol[0] = 1'b1;
          end
        end else if (tail_q == TAIL_EXTRA) begin
          if ((fields_count != 3'd0) && crc_available) begin
            form = 1'b1;
            end_packet = 1'b1;
            crc_pop = 1'b1;
            slot_type[0] = TYPE_DATA;
            slot_payload[0] = {32'h0, crc_value};
            slot_symbol[1] = 1'b1;
          end
        end else if (view_valid[0] && view_last[0]) begin
          if ((fields_count != 3'd0) && crc_available) begin
            form = 1'b1;
            end_packet = 1'b1;
            crc_pop = 1'b1;
            beats_pop = 2'd1;
            slot_type[0] = TYPE_DATA;
            if (last_words == 2'd1) begin
              slot_payload[0] = {view_data[0][127:96], crc_value};
              slot_symbol[1] = 1'b1;
            end else if (last_words == 2'd2) begin
              slot_payload[0] = view_data[0][127:64];
              slot_type[1] = TYPE_DATA;
              slot_payload[1] = {view_data[0][63:32], crc_value};
              slot_symbol[2] = 1'b1;
            end else begin
              slot_payload[0] = view_data[0][127:64];
              slot_type[1] = TYPE_DATA;
              slot_payload[1] = view_data[0][63:0];
              slot_type[2] = TYPE_DATA;
              slot_payload[2] = {32'h0, crc_value};
              slot_symbol[3] = 1'b1;
            end
          end
        end else if (view_valid[0] && view_valid[1]) begin
          if (!view_last[1] || (last_words == 2'd3) || crc_available) begin
            if (!view_last[1] || (last_words == 2'd3) || (last_words == 2'd2) || (fields_count != 3'd0)) begin
              form = 1'b1;
              beats_pop = 2'd2;
              for (int s = 0; s < 4; s++) begin
                slot_type[s] = TYPE_DATA;
              end
              slot_payload[0] = view_data[0][127:64];
              slot_payload[1] = view_data[0][63:0];
              slot_payload[2] = view_data[1][127:64];
              slot_payload[3] = view_data[1][63:0];
              if (view_last[1]) begin
                if (last_words == 2'd1) begin
                  crc_pop = 1'b1;
                  end_packet = 1'b1;
                  slot_payload[2] = {view_data[1][127:96], crc_value};
                  slot_type[3] = TYPE_CONTROL;
                  slot_symbol[3] = 1'b1;
                end else if (last_words == 2'd2) begin
                  crc_pop = 1'b1;
                  slot_payload[3] = {view_data[1][63:32], crc_value};
                  tail_next = TAIL_EOP;
                end else begin
                  tail_next = TAIL_EXTRA;
                end
              end
            end
          end
        end

        if (end_packet) begin
          tail_next = TAIL_NONE;
          in_packet_next = desc_count_q > (PACKET_BITS_INDEX + 1)'(1);
        end
      end else if ((desc_count_q != '0) && (fields_count != 3'd0)) begin
        form = 1'b1;
        start_from_head = 1'b1;
        in_packet_next = 1'b1;
        slot_symbol[0] = 1'b1;
      end else if (control_due) begin
        form = 1'b1;
        form_control = 1'b1;
        slot_symbol = 4'b1111;
      end
    end
  end

  assign start_following = end_packet && (desc_count_q > (PACKET_BITS_INDEX + 1)'(1));
  assign desc_pop = end_packet;
  assign form_symbol = form && (slot_symbol != 4'b0000);
  assign fields_pop = form_control ? 3'd4 : 3'(form_symbol);

  // delimiter fields of a packet column's one symbol
  always_comb begin
    logic [PACKET_BITS_INDEX-1:0] start_index;
    start_index = start_following ? desc_following : desc_read_q;
    delimiter = '0;
    if (start_from_head || start_following) begin
      delimiter[13] = 1'b1;
      delimiter[8:6] = desc_vc_q[start_index];
      delimiter[5:1] = desc_ackid_q[start_index];
      delimiter[0] = desc_tag_q[start_index];
    end
    if (end_packet) begin
      delimiter[12] = 1'b1;
      delimiter[11:9] = pad;
    end
  end

  // column state
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_packet_q <= 1'b0;
      tail_q <= TAIL_NONE;
      guard_q <= GUARD_CYCLES;
      keepalive_q <= '0;
    end else begin
      in_packet_q <= in_packet_next;
      tail_q <= tail_next;

      if (form) begin
        guard_q <= '0;
      end else if (guard_q != GUARD_CYCLES) begin
        guard_q <= guard_q + 4'd1;
      end

      if (form_symbol) begin
        keepalive_q <= '0;
      end else if (keepalive_q != KEEPALIVE_CYCLES) begin
        keepalive_q <= keepalive_q + 7'd1;
      end
    end
  end

  // column register, the column before its CRC-24
  assign s1_advance = !s1_valid_q || column_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid_q <= 1'b0;
    end else if (s1_advance) begin
      s1_valid_q <= form;
    end
  end

  logic s1_clk;

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s1_advance && form),
    .test_mode (test_mode),
    .gclk      (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_symbol_q <= slot_symbol;
    s1_delimiter_q <= form_control ? 14'h0 : delimiter;
    for (int s = 0; s < 4; s++) begin
      if (slot_symbol[s]) begin
        s1_type_q[s] <= TYPE_CONTROL;
        s1_payload_q[s] <= {KIND_SYMBOL, form_control ? 14'h0 : delimiter, report[form_control ? s : 0], 24'h0};
      end else begin
        s1_type_q[s] <= slot_type[s];
        s1_payload_q[s] <= slot_payload[s];
      end
    end
  end

  // CRC-24 of each symbol, on the way into the striper's write register. A
  // column carries one delimiter at most, so its share of the CRC is computed
  // once and added to every slot.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      delimiter_crc[j] = ^(s1_delimiter_q & CRC24_MASKS[j * 36 + 22 +: 14]);
    end
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 24; j++) begin
        symbol_crc_value[s][j] = CRC24_OFFSET[j] ^ delimiter_crc[j] ^ (^(s1_payload_q[s][45:24] & CRC24_MASKS[j * 36 +: 22]));
      end
    end
  end

  assign column_valid = s1_valid_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      column_block[s] = {1'b0, s1_type_q[s], s1_payload_q[s][63:24], s1_symbol_q[s] ? symbol_crc_value[s] : s1_payload_q[s][23:0]};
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

  // a descriptor never lands on one still to start, and a control column never
  // forms beside a descriptor, whose link-request tag would then be wrong
  always_ff @(posedge clk) begin
    if ((assert_marker_q == 32'h5A3C_96E1) && srst_n) begin
      assert (!(tx_desc_valid && desc_unstarted_q[desc_write_q]));
      assert (!(form_control && (tx_desc_valid || (desc_count_q != '0))));
    end
  end
`endif

  // returns to replay_queue and events
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_beat_free <= '0;
      tx_packet_done <= 1'b0;
      ev_refusal_sent <= 1'b0;
    end else begin
      tx_beat_free <= beats_pop;
      tx_packet_done <= desc_pop;
      ev_refusal_sent <= form_control ? (|report_refusal) : (form_symbol && report_refusal[0]);
    end
  end

endmodule

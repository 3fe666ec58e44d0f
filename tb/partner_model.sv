`timescale 1ns/1ps

package partner_model;

  import calmar_model::*;

  // faults that the transmitter puts into one packet
  localparam int INJECT_NONE = 0;
  localparam int INJECT_DATA_BIT = 1;
  localparam int INJECT_SOP_BIT = 2;
  localparam int INJECT_EOP_BIT = 3;
  localparam int INJECT_HEADER = 4;
  localparam int INJECT_EXTRA_WORD = 5;
  localparam int INJECT_BAD_PAD = 6;
  localparam int INJECT_CUT = 7;
  localparam int INJECT_BAD_KIND = 8;

  localparam int TX_IDLE = 0;
  localparam int TX_DATA = 1;
  localparam int TX_AFTER = 2;

  localparam logic [7:0] NO_FLIP = 8'hFF;

  // Bounds on the link's delays, for judging the block's link-requests from the pins. While both receivers
  // stay aligned, a symbol out and a symbol back take well under REQUEST_SPAN_NS together, and a refusal
  // takes more than ROUND_TRIP_MIN_NS to bring back a start delimiter.
  localparam real REQUEST_SPAN_NS = 1000.0;
  localparam real ROUND_TRIP_MIN_NS = 30.0;
  localparam real REFUSAL_HISTORY_NS = 20000.0;

  typedef struct packed {
    logic [1:0] type_bits;
    logic [63:0] payload;
    logic [7:0] flip;
    logic mark;
  } slot_t;

  typedef struct packed {
    logic bad;
    logic [1:0] type_bits;
    logic [63:0] payload;
  } entry_t;

  // a link-request of the block and the next start delimiter of its VC
  typedef struct {
    int vc;
    bit request_tag;
    real request_time;
    bit packet_tag;
    int packet_ackid;
    int expected;
  } request_record_t;

  class link_partner;

    // settings
    string name;
    real rx_period_ns;
    real tx_period_ns;
    int os_interval;
    int idle_percent;
    bit random_inversion;
    bit reseed_at_seed;
    real link_request_timeout_ns;
    real column_skew_limit_ns;
    int skew_bits[4];
    bit lane_invert[4];
    int dut_os_interval;
    int dut_os_interval_previous;
    bit suppress_acks;

    // verdicts
    int errors_allowed;
    bit link_reset_active;
    int unexpected_faults;
    int expected_faults;
    real last_time;

    // scoreboard outputs
    packet_t delivered[$];
    real accepted_times[$];

    // random
    int unsigned random_state;

    // transmit lanes
    bit tx_started;
    logic [57:0] tx_scrambler[4];
    bit tx_bits[4][$];
    logic [66:0] tx_codewords[4][$];
    bit tx_marks[4][$];
    int mark_countdown[4];
    int header_faults[4];
    bit header_pattern[4][$];
    int status_lane_faults;
    real mark_time;
    bit mark_seen;
    int column_number;
    int columns_since_os;
    int os_kind_index;
    bit os_request;

    // transmit packet stream
    int tx_state;
    bit tx_start_next;
    packet_t tx_packet;
    packet_words_t tx_words;
    int tx_word_count;
    int tx_word_index;
    int tx_pad;
    int tx_inject;
    int tx_fault_index;
    int tx_sop_ackid;
    bit tx_sop_tag;
    int tx_packet_column;
    int os_offsets_tx;
    int inject_vc[$];
    int inject_kind[$];
    int symbol_faults;
    real symbol_fault_times[$];
    int ack_release_vc;
    int ack_release_list[$];
    int latency_repeats;
    bit latency_skip;
    bit skip_next;
    int forced_ack_vcs[$];
    int extra_request_vc[$];
    bit extra_request_tag[$];
    bit symbol_marked;
    int packets_started;

    // A scripted column flips line bit script_flip[lane] of each lane and starts no packet on lanes 0 to 2.
    // Lane 3 starts the next packet when script_start is set. With script_ends above 0 the script takes the
    // column of that end delimiter from now instead, and script_seed_after sends a seed column next.
    bit script_armed;
    bit script_start;
    bit script_seed_after;
    int script_ends;
    logic [7:0] script_flip[4];

    // sender
    packet_t send_pending[8][$];
    packet_t stored[8][$];
    int stored_position[8][$];
    int oldest[8];
    int send_next[8];
    int store_next[8];
    bit sender_tag[8];
    int position_next[8];
    logic [7:0] partner_credit[8];
    real last_progress[8];
    bit link_request_pending[8];
    bit send_hold[8];
    int rewinds[8];
    int link_requests_sent;
    int round_robin;

    // receiver
    int expected_ackid[8];
    bit refusing[8];
    bit receiver_tag[8];
    logic [7:0] freed[8];
    int buffer_beats[8];
    packet_t receive_buffer[8][$];
    bit hold_delivery[8];
    int refuse_requests[8];
    int lose_requests[8];
    bit lost_pending[8];
    int corrupt_sop_requests[8];
    int link_requests_received[8];

    // link-requests of the block, judged at the next start delimiter of their VC
    real refusal_times[8][$];
    bit refusal_tags[8][$];
    bit request_tags[8][$];
    real request_times[8][$];
    real request_lows[8][$];
    real aligned_since;
    real unaligned_at;
    request_record_t request_records[$];
    int requests_judged;
    int stale_dropped;
    int packets_received;

    // acknowledgement and credit rotation
    int symbol_number;
    int ack_rotation;
    int ack_changed_last;
    int credit_rotation;
    int credit_changed_last;
    logic [6:0] ack_sent_state[8];
    bit ack_hold[8];
    logic [6:0] ack_held_state[8];
    logic [7:0] credit_sent[8];

    // receive lanes
    bit rx_bits[4][$];
    bit rx_locked[4];
    int rx_good[4];
    logic [63:0] rx_bad_history[4];
    logic [66:0] rx_recent[4][$];
    bit rx_seeded[4];
    logic [57:0] rx_scrambler[4];
    entry_t rx_fifo[4][$];
    real rx_time[4][$];
    bit rx_aligned;
    int disparity[4];
    int disparity_low[4];
    int disparity_high[4];
    int disparity_span_limit;
    int disparity_span_worst;
    int disparity_limit;
    int disparity_worst;
    longint rx_line_bits[4];
    int zero_run[4];
    bit restart_seen[4];
    longint restart_at[4];
    int restart_sum[4];
    bit disparity_from_start[4];
    int alignments;
    int lock_losses;
    int rx_columns_since_os;
    int rx_os_kind_next;
    int ordered_spacing_seen;

    // receive packet stream
    bit rx_in_packet;
    bit rx_start_pending;
    bit rx_column_closed;
    bit rx_orphan;
    bit rx_orphan_data;
    symbol_t rx_sop;
    packet_words_t rx_words;
    int rx_word_count;
    bit rx_too_long;
    real rx_start_time;
    int rx_packet_column;
    int rx_offsets_current;
    int os_offsets_rx;
    bit sequence_valid[8];
    bit sequence_tag[8];
    int sequence_ackid[8];

    // order of the block's acknowledgement and credit fields, each judged under both of its symbol parities
    bit ack_live[2];
    bit credit_live[2];
    real order_hold_until;
    int ack_symbols;
    int order_symbols;
    bit symbol_log_on;
    symbol_t symbol_log[$];
    real symbol_log_times[$];
    logic [7:0] ack_reach[2];
    logic [7:0] credit_reach[2];
    int order_checked;

    // replay latency
    bit latency_armed;
    bit latency_mark_pending;
    bit latency_waiting;
    bit latency_done;
    int latency_vc;
    int latency_ackid;
    bit latency_tag;
    real latency_ns;
    int latency_copies;

    function new(string name, int unsigned seed);
      this.name = name;
      random_state = seed * 32'h2545F491 + 32'h1234567;
      if (random_state == 0) begin
        random_state = 1;
      end
      rx_period_ns = 3.1026;
      tx_period_ns = 3.1029;
      os_interval = 32;
      idle_percent = 50;
      random_inversion = 1;
      reseed_at_seed = 1;
      link_request_timeout_ns = 1500.0;
      column_skew_limit_ns = 6.0;
      disparity_span_limit = 130;
      disparity_span_worst = 0;
      disparity_limit = 65;
      disparity_worst = 0;
      order_checked = 0;
      order_hold_until = 0.0;
      order_restart();
      dut_os_interval = 0;
      dut_os_interval_previous = 0;
      suppress_acks = 0;
      errors_allowed = 0;
      link_reset_active = 0;
      unexpected_faults = 0;
      expected_faults = 0;
      last_time = 0.0;
      tx_started = 0;
      mark_time = 0.0;
      mark_seen = 0;
      column_number = 0;
      os_offsets_tx = 0;
      os_offsets_rx = 0;
      packets_started = 0;
      link_requests_sent = 0;
      requests_judged = 0;
      aligned_since = 0.0;
      unaligned_at = 0.0;
      stale_dropped = 0;
      packets_received = 0;
      alignments = 0;
      lock_losses = 0;
      ordered_spacing_seen = 0;
      status_lane_faults = 0;
      rx_aligned = 0;
      for (int lane = 0; lane < 4; lane++) begin
        tx_scrambler[lane] = random_seed();
        skew_bits[lane] = 0;
        lane_invert[lane] = 0;
        mark_countdown[lane] = 0;
        header_faults[lane] = 0;
        rx_line_bits[lane] = 0;
        zero_run[lane] = 0;
        restart_seen[lane] = 0;
        restart_at[lane] = 0;
        restart_sum[lane] = 0;
        disparity_from_start[lane] = 0;
        rx_locked[lane] = 0;
        rx_good[lane] = 0;
        rx_bad_history[lane] = '0;
        rx_seeded[lane] = 0;
        rx_scrambler[lane] = '0;
      end
      for (int v = 0; v < VC_COUNT; v++) begin
        send_hold[v] = 0;
        hold_delivery[v] = 0;
        rewinds[v] = 0;
        link_requests_received[v] = 0;
      end
      latency_armed = 0;
      latency_repeats = 8;
      script_armed = 0;
      latency_done = 0;
      latency_ns = 0.0;
      latency_copies = 0;
      reset_link();
    endfunction

    // random numbers
    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function logic [57:0] random_seed();
      logic [57:0] seed;

      seed = {random_word(), random_word()};
      if (seed == '0) begin
        seed = 58'h1;
      end
      return seed;
    endfunction

    // faults
    // a binding fault counts even while faults are expected, because the check behind it stays sound then
    function void fault(string text, bit injected, bit binding = 0);
      if (injected || link_reset_active || (errors_allowed > 0 && !binding)) begin
        expected_faults++;
        return;
      end
      unexpected_faults++;
      if (unexpected_faults <= 20) begin
        $display("BENCH FAIL %0.3f ns: %s: %s", last_time, name, text);
      end
    endfunction

    // link reset, both directions
    function void reset_link();
      for (int v = 0; v < VC_COUNT; v++) begin
        send_pending[v].delete();
        stored[v].delete();
        stored_position[v].delete();
        oldest[v] = 0;
        send_next[v] = 0;
        store_next[v] = 0;
        sender_tag[v] = 0;
        position_next[v] = 0;
        partner_credit[v] = '0;
        last_progress[v] = 0.0;
        link_request_pending[v] = 0;
        expected_ackid[v] = 0;
        refusing[v] = 0;
        receiver_tag[v] = 0;
        freed[v] = '0;
        buffer_beats[v] = 0;
        receive_buffer[v].delete();
        refuse_requests[v] = 0;
        lose_requests[v] = 0;
        lost_pending[v] = 0;
        corrupt_sop_requests[v] = 0;
        refusal_times[v].delete();
        refusal_tags[v].delete();
        request_tags[v].delete();
        request_times[v].delete();
        request_lows[v].delete();
        ack_sent_state[v] = '0;
        ack_hold[v] = 0;
        credit_sent[v] = '0;
        sequence_valid[v] = 0;
        sequence_tag[v] = 0;
        sequence_ackid[v] = 0;
      end
      symbol_number = 0;
      ack_rotation = 7;
      ack_changed_last = 7;
      credit_rotation = 7;
      credit_changed_last = 7;
      round_robin = 0;
      tx_state = TX_IDLE;
      tx_start_next = 0;
      tx_word_count = 0;
      tx_word_index = 0;
      tx_pad = 0;
      tx_inject = INJECT_NONE;
      tx_fault_index = 0;
      tx_packet_column = 0;
      inject_vc.delete();
      inject_kind.delete();
      forced_ack_vcs.delete();
      extra_request_vc.delete();
      extra_request_tag.delete();
      symbol_faults = 0;
      ack_release_vc = -1;
      ack_release_list.delete();
      symbol_marked = 0;
      os_request = 1;
      os_kind_index = 0;
      columns_since_os = 0;
      rx_in_packet = 0;
      rx_start_pending = 0;
      rx_column_closed = 0;
      rx_orphan = 0;
      rx_orphan_data = 0;
      rx_word_count = 0;
      rx_too_long = 0;
      rx_packet_column = 0;
      rx_offsets_current = 0;
      latency_mark_pending = 0;
      latency_waiting = 0;
    endfunction

    // bench controls
    function void start();
      tx_started = 1;
      os_request = 1;
      os_kind_index = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int b = 0; b < skew_bits[lane]; b++) begin
          tx_bits[lane].push_back(random_below(2));
        end
      end
    endfunction

    function void queue_packet(packet_t packet);
      send_pending[packet.vc].push_back(packet);
    endfunction

    function void inject(int vc, int kind);
      inject_vc.push_back(vc);
      inject_kind.push_back(kind);
    endfunction

    function void hold(int vc, bit value);
      hold_delivery[vc] = value;
      if (!value) begin
        deliver(vc);
      end
    endfunction

    function void slip_lane(int lane);
      tx_bits[lane].push_back(random_below(2));
    endfunction

    // Skip sequences on one lane alone delay it by whole codewords. The receiver's elastic buffer deletes them,
    // and they leave block lock and the scrambler as they were.
    function void delay_lane(int lane, int codewords);
      logic [66:0] line;

      line = line_codeword(0, TYPE_CONTROL, ordered_payload(KIND_SKIP, lane, '0));
      for (int i = 0; i < codewords; i++) begin
        for (int b = 66; b >= 0; b--) begin
          tx_bits[lane].push_back(line[b]);
        end
      end
    endfunction

    // while held, a VC's acknowledgements repeat the state it had, and on release its state goes out at once
    function void hold_acknowledgements(int vc, bit value);
      if (value) begin
        ack_held_state[vc] = ack_state(vc);
      end
      ack_hold[vc] = value;
      for (int i = 0; i < 4 && !value; i++) begin
        forced_ack_vcs.push_back(vc);
      end
    endfunction

    function void request_link(int vc, bit tag);
      extra_request_vc.push_back(vc);
      extra_request_tag.push_back(tag);
    endfunction

    function int unfinished();
      int count;

      count = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        count += send_pending[v].size() + stored[v].size() + receive_buffer[v].size();
      end
      return count;
    endfunction

    function int unsent(int vc);
      return send_pending[vc].size() + ((store_next[vc] - send_next[vc]) & 31);
    endfunction

    // transmit: one 32-bit word of a lane, bit 31 first on the line
    function logic [31:0] transmit_word(int lane, real now);
      logic [31:0] word;
      logic [66:0] line;
      bit mark;

      if (!tx_started) begin
        return random_word();
      end
      while (tx_bits[lane].size() < 32) begin
        if (tx_codewords[lane].size() == 0) begin
          generate_column(now);
        end
        line = tx_codewords[lane].pop_front();
        mark = tx_marks[lane].pop_front();
        if (header_faults[lane] > 0) begin
          line[65] = line[64];
          header_faults[lane]--;
        end else if (header_pattern[lane].size() > 0) begin
          if (header_pattern[lane].pop_front()) begin
            line[65] = line[64];
          end
        end
        for (int b = 66; b >= 0; b--) begin
          tx_bits[lane].push_back(line[b]);
        end
        if (mark) begin
          mark_countdown[lane] = tx_bits[lane].size();
        end
      end
      for (int b = 31; b >= 0; b--) begin
        word[b] = tx_bits[lane].pop_front();
      end
      if (mark_countdown[lane] > 0) begin
        if (mark_countdown[lane] <= 32) begin
          mark_time = now + rx_period_ns;
          mark_seen = 1;
          mark_countdown[lane] = 0;
        end else begin
          mark_countdown[lane] -= 32;
        end
      end
      return lane_invert[lane] ? ~word : word;
    endfunction

    function void emit(int lane, slot_t slot);
      logic [63:0] payload;
      logic [121:0] run;
      logic [66:0] line;
      logic invert;

      payload = slot.payload;
      if (slot.type_bits == TYPE_DATA || kind_scrambled(payload[63:60])) begin
        run = scrambler_run(tx_scrambler[lane]);
        tx_scrambler[lane] = run[121:64];
        payload ^= keystream_mask(slot.type_bits, run[63:0]);
      end
      invert = random_inversion ? random_below(2) : 0;
      line = line_codeword(invert, slot.type_bits, payload);
      if (slot.flip != NO_FLIP) begin
        line[slot.flip] = ~line[slot.flip];
      end
      tx_codewords[lane].push_back(line);
      tx_marks[lane].push_back(slot.mark);
    endfunction

    function slot_t control_slot(logic [63:0] payload);
      slot_t slot;

      slot.type_bits = TYPE_CONTROL;
      slot.payload = payload;
      slot.flip = NO_FLIP;
      slot.mark = 0;
      return slot;
    endfunction

    function void send_ordered_column();
      logic [3:0] kind;
      slot_t slot;
      int offset;

      kind = os_kind_index == 0 ? KIND_SEED : os_kind_index == 1 ? KIND_STATUS : KIND_SKIP;
      os_kind_index = (os_kind_index + 1) % 3;
      os_request = 0;
      columns_since_os = 0;
      offset = -1;
      if (tx_start_next) begin
        offset = 0;
      end else if (tx_state == TX_DATA) begin
        offset = tx_packet_column;
      end
      if (offset >= 0 && tx_word_count == MAX_CODEWORDS) begin
        os_offsets_tx |= 1 << offset;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (kind == KIND_SEED && reseed_at_seed && random_below(4) == 0) begin
          tx_scrambler[lane] = random_seed();
        end
        slot = control_slot(ordered_payload(kind, lane, tx_scrambler[lane]));
        if (kind == KIND_STATUS && status_lane_faults > 0 && lane == 3) begin
          slot.payload = ordered_payload(kind, 1, tx_scrambler[lane]);
        end
        emit(lane, slot);
      end
      if (kind == KIND_STATUS && status_lane_faults > 0) begin
        status_lane_faults--;
      end
    endfunction

    function void generate_column(real now);
      int start_lane;
      bit scripted;

      column_number++;
      // a skip column alone, ahead of a marked refusal
      if (skip_next) begin
        skip_next = 0;
        for (int lane = 0; lane < 4; lane++) begin
          emit(lane, control_slot(ordered_payload(KIND_SKIP, lane, '0)));
        end
        return;
      end
      if (os_request || columns_since_os >= os_interval - 1) begin
        send_ordered_column();
        return;
      end
      columns_since_os++;
      if (link_reset_active) begin
        tx_state = TX_IDLE;
        tx_start_next = 0;
      end
      if (tx_start_next) begin
        tx_state = TX_DATA;
        tx_start_next = 0;
        tx_word_index = 0;
        tx_packet_column = 0;
      end else if (tx_state == TX_AFTER) begin
        tx_state = TX_IDLE;
      end
      start_lane = random_below(4);
      scripted = script_armed && script_ends == 0 && tx_state == TX_IDLE && (!script_start || choose_vc() >= 0);
      if (scripted) begin
        start_lane = script_start ? 3 : 4;
      end
      // each arm hands its slot straight to emit, because the simulator (Verilator 5.046) evaluates both
      // arms of an if whose arms assign one wide variable from impure functions
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_state == TX_DATA && tx_word_index < tx_word_count) begin
          emit(lane, data_slot());
        end else if (tx_state == TX_DATA) begin
          if (script_armed && script_ends > 0) begin
            script_ends--;
            scripted = script_ends == 0;
          end
          emit(lane, end_slot(now));
        end else if (tx_state == TX_AFTER) begin
          emit(lane, free_slot(now, 0));
        end else begin
          emit(lane, free_slot(now, lane >= start_lane));
        end
      end
      if (tx_state == TX_DATA) begin
        tx_packet_column++;
      end
      if (scripted) begin
        script_column();
      end
    endfunction

    function void script_column();
      logic [66:0] line;
      int last;

      for (int lane = 0; lane < 4; lane++) begin
        if (script_flip[lane] != NO_FLIP) begin
          last = tx_codewords[lane].size() - 1;
          line = tx_codewords[lane][last];
          line[script_flip[lane]] = ~line[script_flip[lane]];
          tx_codewords[lane][last] = line;
        end
      end
      script_armed = 0;
      if (script_seed_after) begin
        os_request = 1;
        os_kind_index = 0;
      end
    endfunction

    function slot_t data_slot();
      slot_t slot;

      slot.type_bits = TYPE_DATA;
      if (tx_word_index < MAX_CODEWORDS) begin
        slot.payload = packet_word(tx_words, tx_word_index);
      end else begin
        slot.payload = {random_word(), random_word()};
      end
      slot.flip = NO_FLIP;
      slot.mark = 0;
      if (tx_word_index == tx_fault_index) begin
        if (tx_inject == INJECT_DATA_BIT) begin
          do begin
            slot.flip = 8'(random_below(64));
          end while (pad_bit(tx_word_index, slot.flip));
        end else if (tx_inject == INJECT_HEADER) begin
          slot.flip = 8'(64 + random_below(2));
        end
      end
      tx_word_index++;
      return slot;
    endfunction

    // The CRC-32 does not cover the pad bytes, so a flip there would leave a good packet. A flip that lands
    // there is drawn again, which ends because every codeword holds a byte of data or of the CRC-32.
    function bit pad_bit(int word, int bit_index);
      int position;

      position = 8 * word + (63 - bit_index) / 8;
      return position >= int'(tx_packet.length) && position < 8 * tx_word_count - 4;
    endfunction

    function slot_t end_slot(real now);
      symbol_t symbol;
      slot_t slot;
      int ending;
      int started;
      logic [7:0] flip;

      ending = tx_inject;
      tx_state = TX_AFTER;
      if (ending == INJECT_CUT) begin
        return control_slot(idle_payload());
      end
      symbol = make_symbol(now);
      symbol.eop = 1;
      symbol.pad = 3'(tx_pad);
      if (ending == INJECT_BAD_PAD) begin
        symbol.pad = 3'd7;
      end
      flip = ending == INJECT_EOP_BIT ? 8'(random_below(60)) : NO_FLIP;
      started = start_packet(now);
      symbol = with_start(symbol, started);
      if (started >= 0) begin
        tx_start_next = 1;
        if (tx_inject == INJECT_SOP_BIT) begin
          flip = 8'(random_below(60));
        end else if (tx_inject == INJECT_BAD_KIND) begin
          flip = 8'(60 + random_below(4));
        end
      end
      slot = control_slot(symbol_payload(symbol));
      slot.flip = flip;
      slot.mark = symbol_marked;
      return slot;
    endfunction

    function bit symbol_wanted();
      if (forced_ack_vcs.size() > 0 || extra_request_vc.size() > 0 || symbol_faults > 0) begin
        return 1;
      end
      for (int v = 0; v < VC_COUNT; v++) begin
        if (link_request_pending[v] || reported_state(v) != ack_sent_state[v] || freed[v] != credit_sent[v]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function slot_t free_slot(real now, bit may_start);
      symbol_t symbol;
      slot_t slot;
      bit wanted;
      int started;

      if (link_reset_active) begin
        return control_slot(idle_payload());
      end
      wanted = symbol_wanted() || random_below(100) >= idle_percent;
      if (may_start && choose_vc() >= 0) begin
        wanted = 1;
      end
      if (!wanted) begin
        return control_slot(idle_payload());
      end
      symbol = make_symbol(now);
      started = may_start ? start_packet(now) : -1;
      symbol = with_start(symbol, started);
      slot = control_slot(symbol_payload(symbol));
      slot.mark = symbol_marked;
      if (started >= 0) begin
        tx_start_next = 1;
        tx_state = TX_AFTER;
        if (tx_inject == INJECT_SOP_BIT) begin
          slot.flip = 8'(random_below(60));
        end else if (tx_inject == INJECT_BAD_KIND) begin
          slot.flip = 8'(60 + random_below(4));
        end
      end else if (symbol_faults > 0) begin
        symbol_faults--;
        symbol_fault_times.push_back(now);
        slot.flip = 8'(random_below(60));
      end
      return slot;
    endfunction

    // control symbol contents
    function logic [6:0] ack_state(int v);
      return {refusing[v], receiver_tag[v], 5'(expected_ackid[v])};
    endfunction

    function logic [6:0] reported_state(int v);
      return ack_hold[v] ? ack_held_state[v] : ack_state(v);
    endfunction

    function int choose_ack_vc();
      int v;

      if (forced_ack_vcs.size() > 0) begin
        return forced_ack_vcs.pop_front();
      end
      if (symbol_number % 2 == 0) begin
        for (int i = 1; i <= VC_COUNT; i++) begin
          v = (ack_changed_last + i) % VC_COUNT;
          if (reported_state(v) != ack_sent_state[v]) begin
            ack_changed_last = v;
            return v;
          end
        end
      end
      ack_rotation = (ack_rotation + 1) % VC_COUNT;
      return ack_rotation;
    endfunction

    function int choose_credit_vc();
      int v;

      if (symbol_number % 2 == 0) begin
        for (int i = 1; i <= VC_COUNT; i++) begin
          v = (credit_changed_last + i) % VC_COUNT;
          if (freed[v] != credit_sent[v]) begin
            credit_changed_last = v;
            return v;
          end
        end
      end
      credit_rotation = (credit_rotation + 1) % VC_COUNT;
      return credit_rotation;
    endfunction

    function symbol_t make_symbol(real now);
      symbol_t symbol;
      logic [6:0] state;
      int v;

      symbol = '0;
      symbol_marked = 0;
      for (int u = 0; u < VC_COUNT; u++) begin
        if (send_next[u] != oldest[u] && now - last_progress[u] > link_request_timeout_ns) begin
          link_request_pending[u] = 1;
          last_progress[u] = now;
        end
      end
      v = -1;
      for (int u = 0; u < VC_COUNT; u++) begin
        if (v < 0 && link_request_pending[u]) begin
          v = u;
        end
      end
      if (v >= 0) begin
        symbol.ack_kind = ACK_LINK_REQUEST;
        symbol.ack_vc = 3'(v);
        symbol.ack_tag = sender_tag[v];
        link_request_pending[v] = 0;
        link_requests_sent++;
      end else if (extra_request_vc.size() > 0) begin
        symbol.ack_kind = ACK_LINK_REQUEST;
        symbol.ack_vc = 3'(extra_request_vc.pop_front());
        symbol.ack_tag = extra_request_tag.pop_front();
        link_requests_sent++;
      end else if (!suppress_acks) begin
        v = choose_ack_vc();
        state = reported_state(v);
        symbol.ack_vc = 3'(v);
        symbol.ack_tag = state[5];
        if (state[6]) begin
          symbol.ack_kind = ACK_NOT_ACCEPTED;
          symbol.ack_ackid = state[4:0];
          refusal_sent(v, state[5], now);
        end else begin
          symbol.ack_kind = ACK_ACCEPTED;
          symbol.ack_ackid = state[4:0] - 5'd1;
        end
        ack_sent_state[v] = state;
        if (latency_mark_pending && v == latency_vc && refusing[v]) begin
          symbol_marked = 1;
          latency_mark_pending = 0;
        end
      end
      v = choose_credit_vc();
      symbol.credit_vc = 3'(v);
      symbol.credit_count = freed[v];
      credit_sent[v] = freed[v];
      symbol_number++;
      return symbol;
    endfunction

    // sender
    function void store_pending(int v);
      packet_t packet;

      while (send_pending[v].size() > 0 && ((store_next[v] - oldest[v]) & 31) < 30) begin
        packet = send_pending[v].pop_front();
        stored[v].push_back(packet);
        stored_position[v].push_back(position_next[v]);
        position_next[v] = (position_next[v] + bank_beats(packet.length)) & 255;
        store_next[v] = (store_next[v] + 1) & 31;
      end
    endfunction

    function int choose_vc();
      int v;
      int index;

      for (int i = 0; i < VC_COUNT; i++) begin
        v = (round_robin + i) % VC_COUNT;
        store_pending(v);
        if (send_hold[v] || store_next[v] == send_next[v]) begin
          continue;
        end
        index = (send_next[v] - oldest[v]) & 31;
        if (index >= 16) begin
          continue;
        end
        if (((stored_position[v][index] + bank_beats(stored[v][index].length) - partner_credit[v]) & 255) > RX_VC_BEATS) begin
          continue;
        end
        return v;
      end
      return -1;
    endfunction

    function int take_injection(int v);
      int kind;

      for (int i = 0; i < inject_vc.size(); i++) begin
        if (inject_vc[i] == v || inject_vc[i] < 0) begin
          kind = inject_kind[i];
          inject_vc.delete(i);
          inject_kind.delete(i);
          return kind;
        end
      end
      return INJECT_NONE;
    endfunction

    // loads the next packet, or returns -1
    function int start_packet(real now);
      int v;
      int index;

      v = choose_vc();
      if (v < 0) begin
        return -1;
      end
      index = (send_next[v] - oldest[v]) & 31;
      tx_packet = stored[v][index];
      tx_words = packet_codewords(tx_packet);
      tx_word_count = data_codewords(tx_packet.length);
      tx_pad = pad_bytes(tx_packet.length);
      tx_inject = take_injection(v);
      if (tx_inject == INJECT_EXTRA_WORD) begin
        tx_word_count++;
      end
      tx_fault_index = random_below(tx_word_count);
      tx_sop_ackid = send_next[v];
      tx_sop_tag = sender_tag[v];
      if (send_next[v] == oldest[v]) begin
        last_progress[v] = now;
      end
      send_next[v] = (send_next[v] + 1) & 31;
      packets_started++;
      round_robin = (v + 1) % VC_COUNT;
      return v;
    endfunction

    function symbol_t with_start(symbol_t symbol, int v);
      if (v >= 0) begin
        symbol.sop = 1;
        symbol.sop_vc = 3'(v);
        symbol.sop_ackid = 5'(tx_sop_ackid);
        symbol.sop_tag = tx_sop_tag;
      end
      return symbol;
    endfunction

    function void retire(int v, int count, real now);
      for (int i = 0; i < count; i++) begin
        void'(stored[v].pop_front());
        void'(stored_position[v].pop_front());
      end
      oldest[v] = (oldest[v] + count) & 31;
      if (count > 0) begin
        last_progress[v] = now;
      end
    endfunction

    function void sender_acknowledge(symbol_t symbol, real now);
      int v;
      int outstanding;
      int distance;

      v = symbol.ack_vc;
      outstanding = (send_next[v] - oldest[v]) & 31;
      distance = (int'(symbol.ack_ackid) - oldest[v]) & 31;
      case (symbol.ack_kind)
        ACK_ACCEPTED: begin
          if (distance < outstanding) begin
            retire(v, distance + 1, now);
          end else if (((symbol.ack_ackid + 1) & 31) != oldest[v]) begin
            fault($sformatf("packet-accepted of ackID %0d on VC %0d, outside %0d to %0d", symbol.ack_ackid, v,
                            oldest[v], (send_next[v] - 1) & 31), 0);
          end
        end
        ACK_NOT_ACCEPTED: begin
          if (distance <= outstanding) begin
            retire(v, distance, now);
            if (symbol.ack_tag != sender_tag[v]) begin
              sender_tag[v] = symbol.ack_tag;
              send_next[v] = symbol.ack_ackid;
              rewinds[v]++;
              last_progress[v] = now;
            end
          end else begin
            fault($sformatf("packet-not-accepted of ackID %0d on VC %0d, outside %0d to %0d", symbol.ack_ackid, v,
                            oldest[v], send_next[v]), 0);
          end
        end
        ACK_LINK_REQUEST: begin
          link_requests_received[v]++;
          request_seen(v, symbol.ack_tag, now);
          if (symbol.ack_tag == receiver_tag[v]) begin
            refusing[v] = 1;
            receiver_tag[v] = ~receiver_tag[v];
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void sender_credit(symbol_t symbol);
      int v;
      int step;

      v = symbol.credit_vc;
      step = (int'(symbol.credit_count) - int'(partner_credit[v])) & 255;
      if (step > RX_VC_BEATS) begin
        fault($sformatf("credit count of VC %0d went back from %0d to %0d", v, partner_credit[v], symbol.credit_count), 0);
        return;
      end
      partner_credit[v] = symbol.credit_count;
    endfunction

    // The block numbers its symbols from its reset, every symbol for the credit rotation and only those that
    // carry an acknowledgement for the acknowledgement rotation. An odd symbol carries the VC after the last
    // rotation turn, and an even one may take a turn as well when nothing has changed. The partner sees the
    // symbols only from its lock on, so it follows both parities of each rotation and fails when neither of
    // them fits. A reach holds every VC that the last rotation turn can have been.
    function void order_restart();
      for (int h = 0; h < 2; h++) begin
        ack_live[h] = 1;
        credit_live[h] = 1;
        ack_reach[h] = '0;
        credit_reach[h] = '0;
      end
      ack_symbols = 0;
      order_symbols = 0;
    endfunction

    function bit rotation_turn(inout logic [7:0] reach, input int vc, input bit odd);
      logic [7:0] following;

      following = {reach[6:0], reach[7]};
      if (odd) begin
        if (reach != '0 && !following[vc]) begin
          return 0;
        end
        if (reach != '0) begin
          order_checked++;
        end
        reach = 8'h01 << vc;
      end else if (following[vc]) begin
        reach[vc] = 1;
      end
      return 1;
    endfunction

    function void symbol_order(symbol_t symbol, real time_ns);
      bit odd;

      if (errors_allowed > 0 || link_reset_active || time_ns < order_hold_until) begin
        order_restart();
        return;
      end
      for (int h = 0; h < 2; h++) begin
        if (ack_live[h] && symbol.ack_kind != ACK_LINK_REQUEST) begin
          odd = ((ack_symbols + h) % 2) == 1;
          ack_live[h] = rotation_turn(ack_reach[h], symbol.ack_vc, odd);
        end
        if (credit_live[h]) begin
          odd = ((order_symbols + h) % 2) == 1;
          credit_live[h] = rotation_turn(credit_reach[h], symbol.credit_vc, odd);
        end
      end
      if (symbol.ack_kind != ACK_LINK_REQUEST) begin
        ack_symbols++;
      end
      order_symbols++;
      if (!ack_live[0] && !ack_live[1]) begin
        fault($sformatf("symbol with acknowledgement VC %0d breaks the acknowledgement rotation under either parity",
                        symbol.ack_vc), 0);
        order_restart();
      end else if (!credit_live[0] && !credit_live[1]) begin
        fault($sformatf("symbol with credit VC %0d breaks the credit rotation under either parity", symbol.credit_vc), 0);
        order_restart();
      end
    endfunction

    // A link-request of v carries the sender's tag, or the old tag of a packet of v selected before a rewind
    // whose start delimiter follows. So the next start delimiter of v carries the request's tag, unless a
    // refusal of v with the packet's tag can have rewound the block after the request was formed and before
    // the packet was selected.
    function void refusal_sent(int v, bit tag, real now);
      while (refusal_times[v].size() > 0 && refusal_times[v][0] < now - REFUSAL_HISTORY_NS) begin
        void'(refusal_times[v].pop_front());
        void'(refusal_tags[v].pop_front());
      end
      refusal_times[v].push_back(now);
      refusal_tags[v].push_back(tag);
    endfunction

    function bit refused_between(int v, bit tag, real earliest, real latest);
      for (int i = 0; i < refusal_times[v].size(); i++) begin
        if (refusal_tags[v][i] == tag && refusal_times[v][i] >= earliest && refusal_times[v][i] <= latest) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a refusal of v with the other tag went out by sent_by, and none with this tag from then until arrived
    function bit refused_with_other_tag(int v, bit tag, real sent_by, real arrived);
      real latest;

      latest = -1.0;
      for (int i = 0; i < refusal_times[v].size(); i++) begin
        if (refusal_tags[v][i] != tag && refusal_times[v][i] <= sent_by && refusal_times[v][i] > latest) begin
          latest = refusal_times[v][i];
        end
      end
      if (latest < 0.0) begin
        return 0;
      end
      return !refused_between(v, tag, latest, arrived);
    endfunction

    // codewords formed before the block's transmitters stopped arrive just after the partner aligns again
    function void request_seen(int v, bit tag, real now);
      real low;

      low = now - REQUEST_SPAN_NS;
      if (aligned_since > now - REQUEST_SPAN_NS) begin
        low = unaligned_at - REQUEST_SPAN_NS;
      end
      request_tags[v].push_back(tag);
      request_times[v].push_back(now);
      request_lows[v].push_back(low);
    endfunction

    function void request_forget(int v);
      request_tags[v].delete();
      request_times[v].delete();
      request_lows[v].delete();
    endfunction

    function void request_judge(symbol_t symbol, real now);
      request_record_t record;
      int v;

      v = symbol.sop_vc;
      while (request_tags[v].size() > 0) begin
        record.vc = v;
        record.request_tag = request_tags[v].pop_front();
        record.request_time = request_times[v].pop_front();
        record.packet_tag = symbol.sop_tag;
        record.packet_ackid = symbol.sop_ackid;
        record.expected = expected_ackid[v];
        request_records.push_back(record);
        requests_judged++;

        // a request older than the refusal history is let pass
        if (record.request_tag != symbol.sop_tag && request_lows[v][0] > now - REFUSAL_HISTORY_NS &&
            !refused_between(v, symbol.sop_tag, request_lows[v][0], now - ROUND_TRIP_MIN_NS)) begin
          fault($sformatf("link-request of VC %0d with tag %0d at %0.3f ns ahead of ackID %0d with tag %0d, which no refusal had asked for",
                          v, record.request_tag, record.request_time, symbol.sop_ackid, symbol.sop_tag), 0, 1);
        end
        void'(request_lows[v].pop_front());
      end
    endfunction

    // receiver
    function void deliver(int v);
      packet_t packet;

      while (!hold_delivery[v] && receive_buffer[v].size() > 0) begin
        packet = receive_buffer[v].pop_front();
        buffer_beats[v] -= bank_beats(packet.length);
        freed[v] = freed[v] + 8'(bank_beats(packet.length));
        delivered.push_back(packet);
      end
    endfunction

    // a refusal caused by a packet with the receiver's own tag inverts the tag even while refusing,
    // because the sender has seen the earlier refusal already
    function void start_refusal(int v, bit marked, bit renew);
      if (refusing[v] && !renew) begin
        return;
      end
      refusing[v] = 1;
      receiver_tag[v] = ~receiver_tag[v];
      if (marked && latency_armed) begin
        latency_armed = 0;
        latency_vc = v;
        latency_ackid = expected_ackid[v];
        latency_tag = receiver_tag[v];
        latency_mark_pending = 1;
        latency_waiting = 1;
        latency_copies = 0;
        skip_next = latency_skip;
        for (int i = 0; i < latency_repeats; i++) begin
          forced_ack_vcs.push_back(v);
        end
      end
    endfunction

    // packets may have been lost with the error, so a gap on any VC is expected until it accepts again
    function void error_unknown_vc(string text, bit injected);
      fault(text, injected);
      for (int v = 0; v < VC_COUNT; v++) begin
        request_forget(v);
        start_refusal(v, 0, 0);
        sequence_valid[v] = 0;
        lost_pending[v] = 1;
      end
    endfunction

    function void accept(int v, packet_t packet);
      expected_ackid[v] = (expected_ackid[v] + 1) & 31;
      refusing[v] = 0;
      lost_pending[v] = 0;
      buffer_beats[v] += bank_beats(packet.length);
      receive_buffer[v].push_back(packet);
      accepted_times.push_back(rx_start_time);
      deliver(v);
    endfunction

    function void judge_packet(packet_t packet, string problem);
      int v;
      int ackid;
      bit tag;
      int distance;

      v = rx_sop.sop_vc;
      ackid = rx_sop.sop_ackid;
      tag = rx_sop.sop_tag;
      distance = (ackid - expected_ackid[v]) & 31;
      packets_received++;
      if (sequence_valid[v] && sequence_tag[v] == tag && ((sequence_ackid[v] + 1) & 31) != ackid) begin
        fault($sformatf("VC %0d sent ackID %0d after %0d under one tag", v, ackid, sequence_ackid[v]), 0);
      end
      sequence_valid[v] = 1;
      sequence_tag[v] = tag;
      sequence_ackid[v] = ackid;
      if (latency_done && v == latency_vc && ackid == latency_ackid && tag == latency_tag) begin
        latency_copies++;
      end
      if (tag != receiver_tag[v]) begin
        stale_dropped++;
        return;
      end
      if (distance == 0 && problem == "") begin
        if (lose_requests[v] > 0) begin
          lose_requests[v]--;
          lost_pending[v] = 1;
          return;
        end
        if (refuse_requests[v] > 0) begin
          refuse_requests[v]--;
          start_refusal(v, 1, 1);
          return;
        end
        if (buffer_beats[v] + bank_beats(packet.length) > RX_VC_BEATS) begin
          fault($sformatf("packet on VC %0d beyond its credit", v), 0);
          start_refusal(v, 0, 1);
          return;
        end
        accept(v, packet);
        return;
      end
      if (distance != 0) begin
        fault($sformatf("VC %0d ackID %0d under the receiver's tag, %0d expected", v, ackid, expected_ackid[v]),
              lost_pending[v]);
      end else begin
        fault($sformatf("VC %0d ackID %0d: %s", v, ackid, problem), 0);
      end
      start_refusal(v, 0, 1);
    endfunction

    function void complete_packet(int pad);
      packet_t packet;
      string problem;

      rx_in_packet = 0;
      problem = decode_packet(rx_words, rx_word_count, pad, rx_sop.sop_vc, packet);
      if (rx_too_long) begin
        problem = "more than 35 data codewords";
      end
      if (rx_word_count == MAX_CODEWORDS) begin
        os_offsets_rx |= rx_offsets_current;
      end
      judge_packet(packet, problem);
    endfunction

    function void packet_cut(string text);
      rx_in_packet = 0;
      judge_packet('0, text);
    endfunction

    // after a lost delimiter, data codewords are dropped until the packet that they belong to has ended
    function void orphan_start();
      rx_orphan = 1;
      rx_orphan_data = 0;
    endfunction

    function void receive_codeword(entry_t entry, real time_ns);
      symbol_t symbol;
      logic [3:0] kind;
      bit good;
      bit injected;
      string problem;

      if (entry.bad) begin
        rx_in_packet = 0;
        rx_start_pending = 0;
        orphan_start();
        error_unknown_vc("bad codeword", 0);
        return;
      end
      if (entry.type_bits == TYPE_DATA) begin
        if (rx_in_packet) begin
          if (rx_word_count < MAX_CODEWORDS) begin
            rx_words[MAX_CODEWORDS*64-1-64*rx_word_count -: 64] = entry.payload;
          end else begin
            rx_too_long = 1;
          end
          if (rx_word_count == 0) begin
            rx_start_time = time_ns;
            if (latency_waiting && rx_sop.sop_vc == latency_vc && rx_sop.sop_ackid == latency_ackid &&
                rx_sop.sop_tag == latency_tag) begin
              latency_ns = time_ns - mark_time;
              latency_waiting = 0;
              latency_done = mark_seen;
            end
          end
          rx_word_count++;
        end else if (rx_orphan) begin
          rx_orphan_data = 1;
        end else begin
          orphan_start();
          rx_orphan_data = 1;
          error_unknown_vc("data codeword outside a packet", 0);
        end
        return;
      end
      kind = entry.payload[63:60];
      if (kind == KIND_IDLE) begin
        if (entry.payload[59:0] != '0) begin
          fault("idle codeword with a payload", 0);
        end
        if (rx_in_packet) begin
          packet_cut("idle codeword inside a packet");
        end
        return;
      end
      good = symbol_crc_good(entry.payload);
      symbol = symbol_fields(entry.payload);
      if (good) begin
        symbol_order(symbol, time_ns);
        if (symbol_log_on) begin
          symbol_log.push_back(symbol);
          symbol_log_times.push_back(time_ns);
        end
      end else begin
        order_restart();
      end
      injected = 0;
      if (good && symbol.sop && corrupt_sop_requests[symbol.sop_vc] > 0) begin
        corrupt_sop_requests[symbol.sop_vc]--;
        good = 0;
        injected = 1;
      end
      if (!good) begin
        rx_in_packet = 0;
        rx_start_pending = 0;
        orphan_start();
        error_unknown_vc("control symbol with a bad crc-24", injected);
        return;
      end
      problem = symbol_fault(symbol);
      if (problem != "") begin
        fault(problem, 0);
      end
      if (rx_in_packet) begin
        if (symbol.eop) begin
          complete_packet(symbol.pad);
        end else begin
          packet_cut("control symbol without eop inside a packet");
        end
      end else if (symbol.eop && !rx_orphan) begin
        fault("eop without a packet", 0);
      end
      if (rx_orphan_data || symbol.eop || symbol.sop) begin
        rx_orphan = 0;
      end
      if (symbol.sop && rx_column_closed) begin
        fault("second start delimiter in one column", 0);
      end
      if (symbol.sop || symbol.eop) begin
        rx_column_closed = 1;
      end
      sender_acknowledge(symbol, time_ns);
      sender_credit(symbol);
      if (symbol.sop) begin
        request_judge(symbol, time_ns);
        rx_start_pending = 1;
        rx_sop = symbol;
        rx_offsets_current = 0;
        if (ack_release_vc == symbol.sop_vc) begin
          ack_release_vc = -1;
          suppress_acks = 0;
          while (ack_release_list.size() > 0) begin
            forced_ack_vcs.push_back(ack_release_list.pop_front());
          end
        end
      end
    endfunction

    // receive: one word of every lane in the same tx_clk cycle
    function void receive_words(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2, logic [31:0] word3,
                                real time_ns);
      logic [31:0] words[4];

      last_time = time_ns;
      words[0] = word0;
      words[1] = word1;
      words[2] = word2;
      words[3] = word3;
      for (int lane = 0; lane < 4; lane++) begin
        for (int b = 31; b >= 0; b--) begin
          rx_bits[lane].push_back(words[lane][b]);
          line_start(lane, words[lane][b]);
        end
        lane_receive(lane, time_ns);
      end
      deskew(time_ns);
    endfunction

    function void lane_receive(int lane, real time_ns);
      logic [66:0] line;
      int at;
      bit bad;

      if (!rx_locked[lane]) begin
        while (rx_bits[lane].size() >= 67 * rx_good[lane] + 3) begin
          at = 67 * rx_good[lane];
          if (rx_bits[lane][at+1] != rx_bits[lane][at+2]) begin
            rx_good[lane]++;
            if (rx_good[lane] == 64) begin
              rx_locked[lane] = 1;
              rx_bad_history[lane] = '0;
              disparity[lane] = 0;
              disparity_low[lane] = 0;
              disparity_high[lane] = 0;
              disparity_at_lock(lane);
              rx_recent[lane].delete();
              break;
            end
          end else begin
            void'(rx_bits[lane].pop_front());
            rx_good[lane] = 0;
          end
        end
      end
      if (!rx_locked[lane]) begin
        return;
      end
      while (rx_bits[lane].size() >= 67) begin
        for (int b = 66; b >= 0; b--) begin
          line[b] = rx_bits[lane].pop_front();
        end
        bad = line[65] == line[64];
        line_disparity(lane, line);
        rx_bad_history[lane] = {rx_bad_history[lane][62:0], bad};
        rx_recent[lane].push_back(line);
        if (rx_recent[lane].size() > 64) begin
          void'(rx_recent[lane].pop_front());
        end
        if (bad && $countones(rx_bad_history[lane]) >= 16) begin
          rescan_from_first_bad(lane);
          rx_locked[lane] = 0;
          rx_good[lane] = 0;
          rx_seeded[lane] = 0;
          rx_fifo[lane].delete();
          rx_time[lane].delete();
          lock_losses++;
          if (rx_aligned) begin
            rx_aligned = 0;
            unaligned_at = time_ns;
            rx_in_packet = 0;
            rx_start_pending = 0;
            error_unknown_vc($sformatf("lane %0d lost block lock", lane), 0);
          end
          return;
        end
        lane_decode(lane, line, bad, time_ns);
      end
    endfunction

    // A stopped transmitter sends zeros, so the first one after a long run of them is where the transmitter
    // started again, from its start state and a disparity of zero.
    function void line_start(int lane, bit value);
      if (value) begin
        if (zero_run[lane] >= 128) begin
          restart_seen[lane] = 1;
          restart_at[lane] = rx_line_bits[lane];
          restart_sum[lane] = 0;
        end
        zero_run[lane] = 0;
      end else if (zero_run[lane] < 128) begin
        zero_run[lane]++;
        if (zero_run[lane] == 128) begin
          restart_seen[lane] = 0;
          disparity_from_start[lane] = 0;
        end
      end
      if (restart_seen[lane]) begin
        restart_sum[lane] += value ? 1 : -1;
      end
      rx_line_bits[lane]++;
    endfunction

    // The first codeword after a restart begins at most two bits before its first one, because one of its type
    // bits is a one. At lock the disparity from there to the locked codeword boundary is known.
    function void disparity_at_lock(int lane);
      longint start;
      int lead;
      int sum;

      disparity_from_start[lane] = 0;
      if (!restart_seen[lane]) begin
        return;
      end
      start = rx_line_bits[lane] - rx_bits[lane].size();
      lead = int'(((restart_at[lane] - start) % 67 + 67) % 67);
      if (lead > 2) begin
        return;
      end
      if (start >= restart_at[lane]) begin
        sum = restart_sum[lane];
        foreach (rx_bits[lane][i]) begin
          sum -= rx_bits[lane][i] ? 1 : -1;
        end
        disparity[lane] = sum - lead;
      end else if (start == restart_at[lane] - lead) begin
        disparity[lane] = 0;
      end else begin
        return;
      end
      disparity_low[lane] = disparity[lane];
      disparity_high[lane] = disparity[lane];
      disparity_from_start[lane] = 1;
    endfunction

    // The block inverts a codeword whose weight has the sign of the running disparity, so that the line stays dc
    // balanced. Counted from the start of transmission, no codeword then moves a disparity other than zero away
    // from zero, and the disparity at codeword boundaries never leaves one codeword weight (65 bits) of zero. Where
    // the start was not seen, it spans at most two codeword weights.
    function void line_disparity(int lane, logic [66:0] line);
      int span;
      int magnitude;
      int weight;

      weight = 2 * $countones(line) - 67;
      if (disparity_from_start[lane] && disparity[lane] != 0 && ((weight > 0) == (disparity[lane] > 0))) begin
        fault($sformatf("lane %0d sent a codeword of weight %0d at a running disparity of %0d", lane, weight,
                        disparity[lane]), 0);
      end
      disparity[lane] += weight;
      if (disparity_from_start[lane]) begin
        magnitude = disparity[lane] < 0 ? -disparity[lane] : disparity[lane];
        if (magnitude > disparity_worst && errors_allowed == 0 && !link_reset_active) begin
          disparity_worst = magnitude;
        end
        if (magnitude > disparity_limit) begin
          fault($sformatf("running disparity of lane %0d is %0d bits since its transmitter started", lane,
                          disparity[lane]), 0);
        end
      end

      // a transmitter restart starts its disparity afresh, so nothing is judged while faults are expected
      if (errors_allowed > 0 || link_reset_active) begin
        disparity_low[lane] = disparity[lane];
        disparity_high[lane] = disparity[lane];
      end
      if (disparity[lane] < disparity_low[lane]) begin
        disparity_low[lane] = disparity[lane];
      end
      if (disparity[lane] > disparity_high[lane]) begin
        disparity_high[lane] = disparity[lane];
      end
      span = disparity_high[lane] - disparity_low[lane];
      if (span > disparity_span_worst) begin
        disparity_span_worst = span;
      end
      if (span > disparity_span_limit) begin
        fault($sformatf("running disparity of lane %0d spans %0d bits", lane, span), 0);
        disparity_low[lane] = disparity[lane];
        disparity_high[lane] = disparity[lane];
      end
    endfunction

    // the search restarts at the first bad header of the window, so a restart seed that came before the
    // loss of lock is still found
    function void rescan_from_first_bad(int lane);
      int first;
      logic [66:0] line;

      first = -1;
      for (int i = 0; i < rx_recent[lane].size() && first < 0; i++) begin
        if (rx_recent[lane][i][65] == rx_recent[lane][i][64]) begin
          first = i;
        end
      end
      for (int i = rx_recent[lane].size() - 1; i >= first && first >= 0; i--) begin
        line = rx_recent[lane][i];
        for (int b = 0; b < 67; b++) begin
          rx_bits[lane].push_front(line[b]);
        end
      end
      rx_recent[lane].delete();
    endfunction

    function void lane_decode(int lane, logic [66:0] line, bit bad, real time_ns);
      logic [63:0] payload;
      logic [1:0] type_bits;
      logic [3:0] kind;
      logic [121:0] run;
      entry_t entry;

      type_bits = line[65:64];
      payload = line[66] ? ~line[63:0] : line[63:0];
      kind = payload[63:60];
      entry.bad = bad || (type_bits == TYPE_CONTROL && !kind_legal(kind));
      if (!entry.bad && type_bits == TYPE_CONTROL && kind == KIND_SEED) begin
        rx_scrambler[lane] = payload[57:0];
        rx_seeded[lane] = 1;
      end
      if (!rx_seeded[lane]) begin
        return;
      end
      if (entry.bad || type_bits == TYPE_DATA || kind_scrambled(kind)) begin
        run = scrambler_run(rx_scrambler[lane]);
        rx_scrambler[lane] = run[121:64];
        if (!entry.bad) begin
          payload ^= keystream_mask(type_bits, run[63:0]);
        end
      end
      entry.type_bits = type_bits;
      entry.payload = payload;
      rx_fifo[lane].push_back(entry);
      rx_time[lane].push_back(time_ns);
    endfunction

    function bit idle_column(entry_t column [4]);
      for (int lane = 0; lane < 4; lane++) begin
        if (column[lane].bad || column[lane].type_bits != TYPE_CONTROL || column[lane].payload[63:60] != KIND_IDLE) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit entry_marker(entry_t entry);
      return !entry.bad && entry.type_bits == TYPE_CONTROL &&
             (entry.payload[63:60] == KIND_SEED || entry.payload[63:60] == KIND_STATUS);
    endfunction

    // unaligned, each lane keeps only its latest marker; lanes align once those markers are of one kind
    function void deskew(real time_ns);
      int latest;
      bit ready;

      if (!rx_aligned) begin
        ready = 1;
        for (int lane = 0; lane < 4; lane++) begin
          latest = -1;
          for (int i = rx_fifo[lane].size() - 1; i >= 0 && latest < 0; i--) begin
            if (entry_marker(rx_fifo[lane][i])) begin
              latest = i;
            end
          end
          if (latest < 0) begin
            latest = rx_fifo[lane].size();
            ready = 0;
          end
          for (int i = 0; i < latest; i++) begin
            void'(rx_fifo[lane].pop_front());
            void'(rx_time[lane].pop_front());
          end
        end
        for (int lane = 1; lane < 4 && ready; lane++) begin
          if (rx_fifo[lane][0].payload[63:60] != rx_fifo[0][0].payload[63:60]) begin
            ready = 0;
          end
        end
        if (ready) begin
          rx_aligned = 1;
          aligned_since = time_ns;
          alignments++;
          order_restart();
          rx_os_kind_next = -1;
          rx_columns_since_os = -1;
        end
      end
      while (rx_aligned && rx_fifo[0].size() > 0 && rx_fifo[1].size() > 0 && rx_fifo[2].size() > 0 &&
             rx_fifo[3].size() > 0) begin
        process_column();
      end
    endfunction

    function void check_ordered_column(entry_t column[4]);
      logic [3:0] kind;
      int index;
      int spacing;

      kind = column[0].payload[63:60];
      for (int lane = 0; lane < 4; lane++) begin
        if (column[lane].payload != ordered_payload(kind, lane, column[lane].payload[57:0])) begin
          fault($sformatf("ordered sequence of kind %h on lane %0d carries %h", kind, lane, column[lane].payload), 0);
        end
      end
      index = kind == KIND_SEED ? 0 : kind == KIND_STATUS ? 1 : 2;
      // a seed may come at any time, because the transmitters restart with one
      if (rx_os_kind_next >= 0 && index != rx_os_kind_next && index != 0) begin
        fault($sformatf("ordered sequence of kind %h out of turn", kind), 0);
      end
      rx_os_kind_next = (index + 1) % 3;
      spacing = rx_columns_since_os + 1;
      if (rx_columns_since_os >= 0 && dut_os_interval > 0) begin
        if (spacing == dut_os_interval) begin
          dut_os_interval_previous = 0;
          ordered_spacing_seen++;
        end else if (spacing != dut_os_interval_previous) begin
          fault($sformatf("ordered sequences %0d columns apart, %0d expected", spacing, dut_os_interval), 0);
        end
      end
      rx_columns_since_os = 0;
      if (rx_start_pending) begin
        rx_offsets_current |= 1;
      end else if (rx_in_packet) begin
        rx_offsets_current |= 1 << rx_packet_column;
      end
    endfunction

    function void process_column();
      entry_t column[4];
      real times[4];
      real earliest;
      real latest;
      int ordered;
      bit same;

      for (int lane = 0; lane < 4; lane++) begin
        column[lane] = rx_fifo[lane].pop_front();
        times[lane] = rx_time[lane].pop_front();
      end
      earliest = times[0];
      latest = times[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (times[lane] < earliest) begin
          earliest = times[lane];
        end
        if (times[lane] > latest) begin
          latest = times[lane];
        end
      end
      if (latest - earliest > column_skew_limit_ns) begin
        fault($sformatf("lanes of one column arrived %0.2f ns apart", latest - earliest), 0);
      end

      // ordered sequences are whole columns
      ordered = 0;
      same = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!column[lane].bad && column[lane].type_bits == TYPE_CONTROL && kind_ordered(column[lane].payload[63:60])) begin
          ordered++;
        end
        if (column[lane].payload[63:60] != column[0].payload[63:60]) begin
          same = 0;
        end
      end
      if (ordered == 4 && same) begin
        check_ordered_column(column);
        return;
      end
      if (ordered != 0) begin
        rx_aligned = 0;
        unaligned_at = last_time;
        rx_in_packet = 0;
        rx_start_pending = 0;
        error_unknown_vc("ordered sequence that is not a whole column", 0);
        return;
      end
      if (rx_columns_since_os >= 0) begin
        rx_columns_since_os++;
      end
      if (link_reset_active) begin
        order_restart();
        return;
      end

      // whole idle columns may stand anywhere, inside packets too
      if (idle_column(column)) begin
        return;
      end

      // packet layer
      rx_column_closed = 0;
      if (rx_orphan && !rx_orphan_data && column[0].type_bits != TYPE_DATA) begin
        rx_orphan = 0;
      end
      if (rx_start_pending) begin
        rx_start_pending = 0;
        rx_in_packet = 1;
        rx_word_count = 0;
        rx_too_long = 0;
        rx_packet_column = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        receive_codeword(column[lane], times[lane]);
      end
      if (rx_in_packet) begin
        rx_packet_column++;
      end
    endfunction

  endclass

endpackage

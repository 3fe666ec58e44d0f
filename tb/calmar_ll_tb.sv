`timescale 1ns/1ps

module calmar_ll_tb;

  import calmar_model::*;
  import partner_model::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int WORKLOAD_LIMIT = 6650;
  localparam int OVERFLOW_ROUNDS = 4;
  localparam real OVERFLOW_PERIOD = 1.2;
  localparam real OVERFLOW_NS = 800.0;
  localparam int REQUEST_ROUNDS = 14;
  localparam int REQUEST_FILLERS[REQUEST_ROUNDS] = '{0, 1, 2, 3, 4, 4, 3, 2, 1, 0, 4, 3, 5, 4};
  localparam int REQUEST_SUBJECTS[REQUEST_ROUNDS] = '{5, 4, 3, 2, 1, 1, 2, 3, 4, 5, 1, 1, 1, 2};
  localparam int REQUEST_TIMEOUT = 1024;
  localparam real REQUEST_STOP_NS = 1600.0;
  localparam real REQUEST_REFUSAL_NS = 300.0;
  localparam real RECEIVE_LATENCY_MAX_NS = 400.0;

  localparam int SHAPE_LEGAL = 0;
  localparam int SHAPE_LONG = 1;
  localparam int SHAPE_VC_CHANGE = 2;
  localparam int SHAPE_NO_SOP = 3;
  localparam int SHAPE_SOP_INSIDE = 4;
  localparam int SHAPE_REFUSED = 5;

  // run settings
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  real core_period;
  real rx_period;
  real tx_period;
  real pclk_period;
  real rx_phase[4];
  int ppm;

  // clocks and resets
  logic core_clk = 0;
  logic rx_rclk0 = 0;
  logic rx_rclk1 = 0;
  logic rx_rclk2 = 0;
  logic rx_rclk3 = 0;
  logic tx_clk = 0;
  logic pclk = 0;
  // resets fall at time zero, so that the reset synchronizers see an edge from a random start
  logic core_rst_n = 1;
  logic rx_rst0_n = 1;
  logic rx_rst1_n = 1;
  logic rx_rst2_n = 1;
  logic rx_rst3_n = 1;
  logic tx_rst_n = 1;
  logic presetn = 1;

  // phy
  logic [31:0] phy_rx0_data = '0;
  logic [31:0] phy_rx1_data = '0;
  logic [31:0] phy_rx2_data = '0;
  logic [31:0] phy_rx3_data = '0;
  logic [31:0] phy_tx0_data;
  logic [31:0] phy_tx1_data;
  logic [31:0] phy_tx2_data;
  logic [31:0] phy_tx3_data;

  // fabric
  logic fab_in_valid = 0;
  logic fab_in_ready;
  logic [127:0] fab_in_data = '0;
  logic [2:0] fab_in_vc = '0;
  logic fab_in_sop = 0;
  logic fab_in_eop = 0;
  logic [3:0] fab_in_empty = '0;
  logic [7:0] fab_in_space;
  logic fab_out_valid;
  logic fab_out_ready = 1;
  logic [127:0] fab_out_data;
  logic [2:0] fab_out_vc;
  logic fab_out_sop;
  logic fab_out_eop;
  logic [3:0] fab_out_empty;
  logic [7:0] fab_out_vc_ready = 8'hFF;

  // apb
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan, held off
  logic scan_en = 0;
  logic [calmar_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [calmar_pkg::SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 0;

  calmar_ll dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_rclk0         (rx_rclk0),
    .rx_rclk1         (rx_rclk1),
    .rx_rclk2         (rx_rclk2),
    .rx_rclk3         (rx_rclk3),
    .rx_rst0_n        (rx_rst0_n),
    .rx_rst1_n        (rx_rst1_n),
    .rx_rst2_n        (rx_rst2_n),
    .rx_rst3_n        (rx_rst3_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .phy_rx0_data     (phy_rx0_data),
    .phy_rx1_data     (phy_rx1_data),
    .phy_rx2_data     (phy_rx2_data),
    .phy_rx3_data     (phy_rx3_data),
    .phy_tx0_data     (phy_tx0_data),
    .phy_tx1_data     (phy_tx1_data),
    .phy_tx2_data     (phy_tx2_data),
    .phy_tx3_data     (phy_tx3_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .fab_in_data      (fab_in_data),
    .fab_in_vc        (fab_in_vc),
    .fab_in_sop       (fab_in_sop),
    .fab_in_eop       (fab_in_eop),
    .fab_in_empty     (fab_in_empty),
    .fab_in_space     (fab_in_space),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_vc       (fab_out_vc),
    .fab_out_sop      (fab_out_sop),
    .fab_out_eop      (fab_out_eop),
    .fab_out_empty    (fab_out_empty),
    .fab_out_vc_ready (fab_out_vc_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .test_mode        (test_mode)
  );

  link_partner partner;

  // verdict
  int failures = 0;
  int core_cycle = 0;
  int unsigned serial = 1;

  // a run stops at its tenth failure, so that a broken design does not run into the watchdog
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // clocks
  task automatic core_clock();
    real next_edge;

    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period / 2.0;
    end
  endtask

  task automatic tx_clock();
    real next_edge;

    next_edge = 0.37 + tx_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      tx_clk = ~tx_clk;
      next_edge += tx_period / 2.0;
    end
  endtask

  task automatic apb_clock();
    real next_edge;

    next_edge = 0.21 + pclk_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      pclk = ~pclk;
      next_edge += pclk_period / 2.0;
    end
  endtask

  // one partner oscillator, four lanes phases apart
  task automatic rx_clocks();
    real next_edge[4];
    real soonest;
    int lane;

    for (int i = 0; i < 4; i++) begin
      next_edge[i] = rx_phase[i] + rx_period / 2.0;
    end
    forever begin
      lane = 0;
      soonest = next_edge[0];
      for (int i = 1; i < 4; i++) begin
        if (next_edge[i] < soonest) begin
          soonest = next_edge[i];
          lane = i;
        end
      end
      #(soonest - $realtime);
      case (lane)
        0: rx_rclk0 = ~rx_rclk0;
        1: rx_rclk1 = ~rx_rclk1;
        2: rx_rclk2 = ~rx_rclk2;
        default: rx_rclk3 = ~rx_rclk3;
      endcase
      next_edge[lane] += rx_period / 2.0;
    end
  endtask

  // link partner on the phy pins
  always @(posedge rx_rclk0) begin
    phy_rx0_data <= partner.transmit_word(0, $realtime);
  end

  always @(posedge rx_rclk1) begin
    phy_rx1_data <= partner.transmit_word(1, $realtime);
  end

  always @(posedge rx_rclk2) begin
    phy_rx2_data <= partner.transmit_word(2, $realtime);
  end

  always @(posedge rx_rclk3) begin
    phy_rx3_data <= partner.transmit_word(3, $realtime);
  end

  // a word sampled at this edge left the block's pins at the edge before
  always @(posedge tx_clk) begin
    partner.receive_words(phy_tx0_data, phy_tx1_data, phy_tx2_data, phy_tx3_data, $realtime - tx_period);
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // the block numbers its control symbols afresh after a core reset, and symbols formed before it may still arrive
  always @(core_rst_n) begin
    if (partner != null) begin
      partner.order_hold_until = core_rst_n ? $realtime + 200.0 : 1.0e9;
    end
  end

  // scoreboards
  packet_t expect_partner[8][$];
  packet_t expect_out[8][$];
  int dut_stored[8];
  int freed_out[8];
  int delivered_partner;
  int delivered_out;
  logic [MAX_CODEWORDS:0][7:0] shape_seen_partner;
  logic [MAX_CODEWORDS:0][7:0] shape_seen_out;
  int lost_at_reset;
  bit weighted_check;
  logic [31:0] weights;
  int weighted_run_vc;
  int weighted_run;
  int weighted_runs_checked;

  always @(posedge core_clk) begin
    partner_deliveries();
  end

  function automatic void partner_deliveries();
    packet_t packet;

    while (partner.delivered.size() > 0) begin
      packet = partner.delivered.pop_front();
      if (expect_partner[packet.vc].size() == 0) begin
        fail($sformatf("link partner received an unexpected packet of %0d bytes on VC %0d", packet.length, packet.vc));
      end else if (!same_packet(packet, expect_partner[packet.vc][0])) begin
        fail($sformatf("link partner received a wrong packet on VC %0d: %0d bytes, %0d expected (serial %0d)",
                       packet.vc, packet.length, expect_partner[packet.vc][0].length,
                       expect_partner[packet.vc][0].serial));
        void'(expect_partner[packet.vc].pop_front());
      end else begin
        void'(expect_partner[packet.vc].pop_front());
        delivered_partner++;
        shape_seen_partner[data_codewords(packet.length)][packet.vc] = 1;
        weighted_order(packet.vc);
      end
    end
  endfunction

  function automatic void weighted_order(int vc);
    int weight;
    int backlogged;

    if (vc == weighted_run_vc) begin
      weighted_run++;
    end else begin
      weighted_run_vc = vc;
      weighted_run = 1;
    end
    if (!weighted_check) begin
      return;
    end
    backlogged = 0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (v != vc && expect_partner[v].size() >= 4) begin
        backlogged++;
      end
    end
    weight = weights[4*vc +: 4] == 0 ? 1 : weights[4*vc +: 4];
    if (backlogged > 0) begin
      weighted_runs_checked++;
      if (weighted_run > weight) begin
        fail($sformatf("VC %0d of weight %0d sent %0d packets in a row while another VC waited", vc, weight,
                       weighted_run));
      end
    end
  endfunction

  function automatic void flush_scoreboards();
    partner_deliveries();
    for (int v = 0; v < VC_COUNT; v++) begin
      lost_at_reset += expect_partner[v].size() + expect_out[v].size();
      expect_partner[v].delete();
      expect_out[v].delete();
      dut_stored[v] = 0;
      freed_out[v] = 0;
    end
  endfunction

  // fabric source
  packet_t source_queue[$];
  int source_shape_queue[$];
  bit source_active = 0;
  packet_t source_packet;
  int source_shape;
  int source_beat;
  int source_beats;
  int source_gap_percent = 0;
  int source_reset_edges = 0;
  int source_malformed = 0;
  int source_refused = 0;
  bit source_ignore_space = 0;

  function automatic void send_in(int vc, int length);
    source_queue.push_back(make_packet(serial, vc, length));
    source_shape_queue.push_back(SHAPE_LEGAL);
    serial++;
  endfunction

  function automatic void send_in_malformed(int vc, int shape);
    source_queue.push_back(make_packet(serial, vc, 276));
    source_shape_queue.push_back(shape);
    serial++;
  endfunction

  // a well-formed packet that the block must refuse for want of room
  function automatic void send_in_refused(int vc, int length);
    source_queue.push_back(make_packet(serial, vc, length));
    source_shape_queue.push_back(SHAPE_REFUSED);
    serial++;
  endfunction

  function automatic int shape_beats(packet_t packet, int shape);
    case (shape)
      SHAPE_LONG: return packet.serial[0] ? 19 : 18;
      SHAPE_NO_SOP: return 1;
      SHAPE_SOP_INSIDE: return 21;
      default: return fabric_beats(packet.length);
    endcase
  endfunction

  // unused bytes carry a pattern, which the block must not pass on
  function automatic beat_t source_beat_value(packet_t packet, int shape, int index, int count);
    beat_t beat;
    int used;
    logic [127:0] filler;

    beat = fabric_beat(packet, index < fabric_beats(packet.length) ? index : index % 17);
    filler = {4{packet.serial ^ (32'h5A5A0000 + index)}};
    used = int'(packet.length) - BEAT_BYTES * index;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (b >= used) begin
        beat.data[127-8*b -: 8] = filler[127-8*b -: 8];
      end
    end
    beat.sop = index == 0;
    beat.eop = index == count - 1;
    beat.empty = beat.eop ? beat.empty : 4'h0;
    case (shape)
      SHAPE_LONG: beat.empty = beat.eop ? (count == 19 ? 4'd0 : 4'd2) : 4'd0;
      SHAPE_VC_CHANGE: beat.vc = index == 1 ? packet.vc ^ 3'd1 : packet.vc;
      SHAPE_NO_SOP: beat.sop = 0;
      SHAPE_SOP_INSIDE: begin
        beat.sop = index == 0 || index == 2;
        beat.empty = 4'd0;
      end
      default: begin
      end
    endcase
    return beat;
  endfunction

  // the first packet in the queue whose VC has space, keeping each VC's order
  function automatic int source_choice();
    logic [7:0] seen;

    seen = '0;
    for (int i = 0; i < source_queue.size(); i++) begin
      if (!seen[source_queue[i].vc] && (fab_in_space[source_queue[i].vc] || source_ignore_space)) begin
        return i;
      end
      seen[source_queue[i].vc] = 1;
    end
    return -1;
  endfunction

  function automatic void source_drive(beat_t beat);
    fab_in_valid <= 1;
    fab_in_data <= beat.data;
    fab_in_vc <= beat.vc;
    fab_in_sop <= beat.sop;
    fab_in_eop <= beat.eop;
    fab_in_empty <= beat.empty;
  endfunction

  function automatic void source_idle();
    fab_in_valid <= 0;
    fab_in_data <= {4{random_word()}};
    fab_in_sop <= random_below(2);
    fab_in_eop <= random_below(2);
  endfunction

  always @(posedge core_clk) begin
    int choice;

    if (!core_rst_n) begin
      if (source_reset_edges >= 1 && fab_in_ready) begin
        fail("fab_in_ready high during core reset");
      end
      source_reset_edges++;
      source_active = 0;
      source_idle();
    end else begin
      source_reset_edges = 0;
      if (fab_in_valid && fab_in_ready) begin
        source_beat++;
        if (source_beat == source_beats) begin
          source_active = 0;
          if (source_shape == SHAPE_LEGAL) begin
            expect_partner[source_packet.vc].push_back(source_packet);
            dut_stored[source_packet.vc]++;
          end else if (source_shape == SHAPE_REFUSED) begin
            source_refused++;
          end else begin
            source_malformed++;
          end
        end
      end
      if (fab_in_valid && !fab_in_ready) begin
        // hold the offered beat
      end else if (source_active && random_below(100) < source_gap_percent) begin
        source_idle();
      end else if (source_active) begin
        source_drive(source_beat_value(source_packet, source_shape, source_beat, source_beats));
      end else begin
        choice = source_choice();
        if (choice >= 0) begin
          source_packet = source_queue[choice];
          source_shape = source_shape_queue[choice];
          source_queue.delete(choice);
          source_shape_queue.delete(choice);
          source_active = 1;
          source_beat = 0;
          source_beats = shape_beats(source_packet, source_shape);
          source_drive(source_beat_value(source_packet, source_shape, 0, source_beats));
        end else begin
          source_idle();
        end
      end
    end
  end

  // fab_in of one VC cycle by cycle, for the threshold cases
  bit trace_on = 0;
  int trace_vc = 0;
  bit trace_space[$];
  bit trace_ready[$];
  int trace_sops[$];
  int trace_offers[$];
  bit trace_held = 0;

  always @(posedge core_clk) begin
    if (trace_on) begin
      if (fab_in_valid && fab_in_sop && fab_in_vc == 3'(trace_vc) && !trace_held) begin
        trace_offers.push_back(trace_space.size());
      end
      trace_held = fab_in_valid && !fab_in_ready;
      if (fab_in_valid && fab_in_ready && fab_in_sop && fab_in_vc == 3'(trace_vc)) begin
        trace_sops.push_back(trace_space.size());
      end
      trace_space.push_back(fab_in_space[trace_vc]);
      trace_ready.push_back(fab_in_ready);
    end
  end

  // the first fab_in beat after each core reset; the banks are empty then, so every VC must have space
  bit first_beat_watch = 0;
  bit first_beat_queued;
  int first_beat_cycles;
  int first_ready_cycles;
  int first_beats_checked = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_beat_watch = 1;
      first_beat_cycles = 0;
      first_ready_cycles = -1;
    end else if (first_beat_watch) begin
      first_beat_cycles++;
      if (first_beat_cycles == 1) begin
        first_beat_queued = source_queue.size() > 0;
      end
      if (fab_in_ready && first_ready_cycles < 0) begin
        first_ready_cycles = first_beat_cycles;
        if (fab_in_space != 8'hFF) begin
          fail($sformatf("fab_in_space %b when fab_in_ready first rose after a core reset", fab_in_space));
        end
      end
      if (fab_in_valid && fab_in_ready) begin
        first_beat_watch = 0;
        if (first_beat_queued) begin
          first_beats_checked++;
          if (first_beat_cycles != first_ready_cycles) begin
            fail($sformatf("first fab_in beat after a core reset taken %0d cycles after the release, fab_in_ready up after %0d",
                           first_beat_cycles, first_ready_cycles));
          end
        end
      end
    end
  end

  // after a core reset the source offers its first sop beat in the cycle in which fab_in_space rises
  always @(posedge core_clk) begin
    int choice;

    if (core_rst_n && first_beat_watch) begin
      #(core_period / 4.0);
      choice = source_active || fab_in_valid ? -1 : source_choice();
      if (choice >= 0 && core_rst_n) begin
        source_packet = source_queue[choice];
        source_shape = source_shape_queue[choice];
        source_queue.delete(choice);
        source_shape_queue.delete(choice);
        source_active = 1;
        source_beat = 0;
        source_beats = shape_beats(source_packet, source_shape);
        source_drive(source_beat_value(source_packet, source_shape, 0, source_beats));
      end
    end
  end

  // fabric sink
  int sink_ready_percent = 100;
  int sink_vc_block_percent = 0;
  logic [7:0] sink_vc_mask = 8'hFF;
  logic [7:0] vc_ready_history[5];
  bit sink_in_packet = 0;
  bit sink_packet_good;
  int sink_vc;
  int sink_index;
  packet_t sink_expected;
  bit sink_ready_history[2];
  logic [7:0] sink_start_allowed = '0;
  int sink_reset_edges = 0;
  int sop_cycles[$];
  logic [7:0] sink_vc_random = 8'hFF;
  int sink_cycle = 0;
  int burst_sops[$];
  int burst_eops[$];

  function automatic void sink_take(beat_t beat);
    beat_t expected;

    if (!sink_in_packet) begin
      if (!beat.sop) begin
        fail($sformatf("fab_out beat without sop outside a packet on VC %0d", beat.vc));
        return;
      end
      sink_in_packet = 1;
      sink_vc = beat.vc;
      sink_index = 0;
      sink_packet_good = expect_out[sink_vc].size() > 0;
      sop_cycles.push_back(core_cycle);
      if (!sink_packet_good) begin
        fail($sformatf("fab_out delivered an unexpected packet on VC %0d", sink_vc));
      end else begin
        sink_expected = expect_out[sink_vc][0];
      end
    end
    if (beat.vc != sink_vc) begin
      fail($sformatf("fab_out VC changed from %0d to %0d inside a packet", sink_vc, beat.vc));
    end
    if (sink_packet_good) begin
      expected = fabric_beat(sink_expected, sink_index);
      if (sink_index >= fabric_beats(sink_expected.length) || beat.data != expected.data ||
          beat.sop != expected.sop || beat.eop != expected.eop || beat.empty != expected.empty) begin
        fail($sformatf("fab_out beat %0d of a %0d-byte packet on VC %0d (serial %0d): sop %0d eop %0d empty %0d data %h, expected sop %0d eop %0d empty %0d data %h",
                       sink_index, sink_expected.length, sink_vc, sink_expected.serial, beat.sop, beat.eop,
                       beat.empty, beat.data, expected.sop, expected.eop, expected.empty, expected.data));
        sink_packet_good = 0;
        void'(expect_out[sink_vc].pop_front());
      end
    end
    sink_index++;
    if (beat.eop) begin
      sink_in_packet = 0;
      if (sink_packet_good) begin
        void'(expect_out[sink_vc].pop_front());
        delivered_out++;
        shape_seen_out[data_codewords(sink_expected.length)][sink_vc] = 1;
        freed_out[sink_vc] += bank_beats(sink_expected.length);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    beat_t beat;
    bit allowed;

    beat.data = fab_out_data;
    beat.vc = fab_out_vc;
    beat.sop = fab_out_sop;
    beat.eop = fab_out_eop;
    beat.empty = fab_out_empty;
    for (int i = 4; i > 0; i--) begin
      vc_ready_history[i] = vc_ready_history[i-1];
    end
    vc_ready_history[0] = fab_out_vc_ready;
    if (!core_rst_n) begin
      if (sink_reset_edges >= 1 && fab_out_valid) begin
        fail("fab_out_valid high during core reset");
      end
      sink_reset_edges++;
      sink_in_packet = 0;
      sink_start_allowed = '0;
    end else begin
      sink_reset_edges = 0;
      // ready latency of one: every beat offered moves, and only after fab_out_ready in the cycle before
      if (fab_out_valid && !sink_ready_history[0]) begin
        fail("fab_out beat offered although fab_out_ready was low in the cycle before");
      end
      // a VC's ready bit three cycles before the sop beat, or earlier while fab_out_ready was held low
      for (int v = 0; v < VC_COUNT; v++) begin
        sink_start_allowed[v] = vc_ready_history[3][v] || (sink_start_allowed[v] && !sink_ready_history[1]);
      end
      if (fab_out_valid && fab_out_sop) begin
        allowed = sink_start_allowed[fab_out_vc];
        if (!allowed) begin
          fail($sformatf("fab_out started a packet on VC %0d while fab_out_vc_ready was low", fab_out_vc));
        end
      end

      // a packet bursts from the buffer: once started, a beat follows every cycle with fab_out_ready 1 before it
      if (sink_in_packet && !fab_out_valid && sink_ready_history[0]) begin
        fail($sformatf("fab_out paused inside a packet on VC %0d after beat %0d although fab_out_ready was 1",
                       sink_vc, sink_index));
      end
      if (fab_out_valid && fab_out_sop) begin
        burst_sops.push_back(sink_cycle);
      end
      if (fab_out_valid && fab_out_eop) begin
        burst_eops.push_back(sink_cycle);
      end
      if (fab_out_valid) begin
        sink_take(beat);
      end
    end
    sink_cycle++;
    sink_ready_history[1] = sink_ready_history[0];
    sink_ready_history[0] = fab_out_ready;
    if (sink_vc_block_percent > 0 && random_below(64) == 0) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        sink_vc_random[v] = random_below(100) >= sink_vc_block_percent;
      end
    end
    fab_out_ready <= random_below(100) < sink_ready_percent;
    fab_out_vc_ready <= sink_vc_mask & sink_vc_random;
  end

  function automatic void send_out(int vc, int length);
    packet_t packet;

    packet = make_packet(serial, vc, length);
    serial++;
    partner.queue_packet(packet);
    expect_out[vc].push_back(packet);
  endfunction

  // background traffic
  bit traffic_on = 0;
  int traffic_depth = 4;
  logic [7:0] traffic_vc_mask = 8'hFF;
  int traffic_min_length = 1;
  int traffic_max_length = 276;

  function automatic int random_vc(logic [7:0] mask);
    int vc;

    do begin
      vc = random_below(VC_COUNT);
    end while (!mask[vc]);
    return vc;
  endfunction

  // at most traffic_depth packets queued and twice that in flight in each direction
  always @(posedge core_clk) begin
    int waiting;
    int owed_in;
    int owed_out;

    if (traffic_on && core_rst_n) begin
      owed_in = source_queue.size();
      owed_out = 0;
      waiting = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        owed_in += expect_partner[v].size();
        owed_out += expect_out[v].size();
        waiting += partner.unsent(v);
      end
      if (source_queue.size() < traffic_depth && owed_in < 3 * traffic_depth) begin
        send_in(random_vc(traffic_vc_mask), random_range(traffic_min_length, traffic_max_length));
      end
      if (waiting < traffic_depth && owed_out < 3 * traffic_depth && !partner.link_reset_active) begin
        send_out(random_vc(traffic_vc_mask), random_range(traffic_min_length, traffic_max_length));
      end
    end
  end

  // the apb side is held in reset while presetn is low, so it gives no pready
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_reset_edges >= 1 && apb_pready) begin
        fail("apb_pready high during an APB reset");
      end
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    waits = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB transfer to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;

    apb_transfer(0, address, '0, data, error, waits);
    if (error) begin
      fail($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int waits;

    apb_transfer(1, address, data, ignored, error, waits);
    if (error) begin
      fail($sformatf("APB write of %h ended with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int waits;

    apb_transfer(0, address, '0, data, error, waits);
    if (error || data !== expected) begin
      fail($sformatf("%s: read %h (pslverr %0d) at %h, expected %h", what, data, error, address, expected));
    end
    if (waits == 0) begin
      fail($sformatf("%s: APB read of %h had no wait state", what, address));
    end
  endtask

  // resets

  // every reset from the start state, each released at its minimum length plus up to 4 ns, so the order varies
  task automatic power_on();
    real release_at[5];
    bit released[5];
    int next;

    core_rst_n = 0;
    tx_rst_n = 0;
    rx_rst0_n = 0;
    rx_rst1_n = 0;
    rx_rst2_n = 0;
    rx_rst3_n = 0;
    presetn = 0;
    release_at[0] = LANE_RESET_CYCLES * rx_period + random_below(9) * 0.5;
    release_at[1] = LANE_RESET_CYCLES * rx_period + random_below(9) * 0.5;
    release_at[2] = LANE_RESET_CYCLES * tx_period + random_below(9) * 0.5;
    release_at[3] = CORE_RESET_CYCLES * core_period + random_below(9) * 0.5;
    release_at[4] = APB_RESET_CYCLES * pclk_period + random_below(9) * 0.5;
    released = '{default: 0};
    for (int k = 0; k < 5; k++) begin
      next = -1;
      for (int i = 0; i < 5; i++) begin
        if (!released[i] && (next < 0 || release_at[i] < release_at[next])) begin
          next = i;
        end
      end
      #(release_at[next] - $realtime);
      released[next] = 1;
      case (next)
        0: begin
          rx_rst0_n = 1;
          rx_rst2_n = 1;
        end
        1: begin
          rx_rst1_n = 1;
          rx_rst3_n = 1;
        end
        2: tx_rst_n = 1;
        3: core_rst_n = 1;
        default: presetn = 1;
      endcase
    end
  endtask

  task automatic core_reset_pulse();
    note("core_rst_n asserted");
    core_rst_n = 0;
    partner.link_reset_active = 1;
    flush_scoreboards();
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1;
    partner.reset_link();
    partner.link_reset_active = 0;
  endtask

  task automatic lane_reset_pulse(int lane);
    note($sformatf("rx_rst%0d_n asserted", lane));
    case (lane)
      0: rx_rst0_n = 0;
      1: rx_rst1_n = 0;
      2: rx_rst2_n = 0;
      default: rx_rst3_n = 0;
    endcase
    #(LANE_RESET_CYCLES * rx_period);
    case (lane)
      0: rx_rst0_n = 1;
      1: rx_rst1_n = 1;
      2: rx_rst2_n = 1;
      default: rx_rst3_n = 1;
    endcase
  endtask

  task automatic tx_reset_pulse();
    note("tx_rst_n asserted");
    tx_rst_n = 0;
    #(LANE_RESET_CYCLES * tx_period);
    tx_rst_n = 1;
  endtask

  // every reset at once, each released at its own minimum length
  task automatic all_reset_pulse();
    note("every reset asserted");
    core_rst_n = 0;
    tx_rst_n = 0;
    rx_rst0_n = 0;
    rx_rst1_n = 0;
    rx_rst2_n = 0;
    rx_rst3_n = 0;
    presetn = 0;
    partner.link_reset_active = 1;
    flush_scoreboards();
    fork
      begin
        #(LANE_RESET_CYCLES * rx_period);
        rx_rst0_n = 1;
        rx_rst1_n = 1;
        rx_rst2_n = 1;
        rx_rst3_n = 1;
      end
      begin
        #(LANE_RESET_CYCLES * tx_period);
        tx_rst_n = 1;
      end
      begin
        #(CORE_RESET_CYCLES * core_period);
        core_rst_n = 1;
        partner.reset_link();
        partner.link_reset_active = 0;
      end
      begin
        #(APB_RESET_CYCLES * pclk_period);
        presetn = 1;
      end
    join
  endtask

  // link bring-up and drain
  task automatic wait_link_up(input real limit_ns);
    logic [31:0] status;
    real start;

    start = $realtime;
    forever begin
      apb_read(REG_LINK_STATUS, status);
      if (status[8:0] == 9'h1FF && partner.rx_aligned) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("link not up after %0.0f ns: LINK_STATUS %h, partner aligned %0d", limit_ns, status,
                       partner.rx_aligned));
        break;
      end
      #100;
    end
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR_FLAGS, '1);
    apb_write(REG_ERROR_COUNT, '0);
  endtask

  task automatic bring_up();
    int earlier;

    earlier = failures;
    partner.errors_allowed++;
    wait_link_up(12000.0);
    if (failures > earlier) begin
      finish_run();
    end
    #400;
    clear_errors();
    partner.errors_allowed--;
  endtask

  function automatic int waiting_packets();
    int count;

    count = source_queue.size() + source_active + partner.unfinished();
    for (int v = 0; v < VC_COUNT; v++) begin
      count += expect_partner[v].size() + expect_out[v].size();
    end
    return count;
  endfunction

  task automatic drain(input real limit_ns, input string what);
    real start;

    start = $realtime;
    while (waiting_packets() > 0 && $realtime - start < limit_ns) begin
      #20;
    end
    if (waiting_packets() > 0) begin
      fail($sformatf("%s: not drained after %0.0f ns: %0d packets at fab_in, %0d with the partner, %s", what,
                     limit_ns, source_queue.size() + source_active, partner.unfinished(), expectation_counts()));
    end
    #300;
  endtask

  function automatic string expectation_counts();
    string text;

    text = "owed to partner";
    for (int v = 0; v < VC_COUNT; v++) begin
      text = {text, $sformatf(" %0d", expect_partner[v].size())};
    end
    text = {text, ", owed at fab_out"};
    for (int v = 0; v < VC_COUNT; v++) begin
      text = {text, $sformatf(" %0d", expect_out[v].size())};
    end
    return text;
  endfunction

  task automatic wait_source_below(input int count, input real limit_ns);
    real start;

    start = $realtime;
    while (source_queue.size() > count && $realtime - start < limit_ns) begin
      #20;
    end
    if (source_queue.size() > count) begin
      fail($sformatf("fab_in took no packet for %0.0f ns, %0d waiting", limit_ns, source_queue.size()));
      source_queue.delete();
      source_shape_queue.delete();
    end
  endtask

  // both ends' view of every VC once the link is quiet
  task automatic check_vc_state(input string what);
    logic [31:0] data;

    for (int v = 0; v < VC_COUNT; v++) begin
      apb_read(REG_TX_VC_STATUS + 4 * v, data);
      if (data[7:0] != 8'd128 || data[12:8] != 5'(dut_stored[v]) || data[17:13] != 5'(dut_stored[v]) ||
          data[22:18] != 5'(dut_stored[v])) begin
        fail($sformatf("%s: TX_VC_STATUS of VC %0d is %h: credit %0d, R %0d, O %0d, N %0d; expected credit 128 and ackID %0d",
                       what, v, data, data[7:0], data[12:8], data[17:13], data[22:18], dut_stored[v] & 31));
      end
      apb_read(REG_RX_VC_STATUS + 4 * v, data);
      if (data[4:0] != 5'(partner.store_next[v]) || data[6] != partner.sender_tag[v] ||
          data[15:8] != 8'(freed_out[v])) begin
        fail($sformatf("%s: RX_VC_STATUS of VC %0d is %h: E %0d, tag %0d, freed %0d; expected E %0d, tag %0d, freed %0d",
                       what, v, data, data[4:0], data[6], data[15:8], partner.store_next[v] & 31,
                       partner.sender_tag[v], freed_out[v] & 255));
      end
      if (partner.oldest[v] != partner.store_next[v] || partner.send_next[v] != partner.store_next[v]) begin
        fail($sformatf("%s: link partner VC %0d has unacknowledged packets", what, v));
      end
    end
  endtask

  task automatic check_error_flags(input logic [31:0] allowed, input string what);
    logic [31:0] data;

    apb_read(REG_ERROR_FLAGS, data);
    if ((data & ~allowed) != 0) begin
      fail($sformatf("%s: ERROR_FLAGS %h, only %h allowed", what, data, allowed));
    end
  endtask

  function automatic logic [31:0] flag(int index);
    return 32'h1 << index;
  endfunction

  // workload
  task automatic run_workload();
    int base_tx;
    int base_rx;
    int rx_cycles;
    int tx_cycles;
    real start;

    partner.os_interval = 16;
    bring_up();
    partner.os_interval = 1024;
    partner.dut_os_interval = 1024;
    #200;

    base_tx = partner.accepted_times.size();
    base_rx = sop_cycles.size();
    for (int i = 0; i < 101; i++) begin
      send_in(random_below(VC_COUNT), MAX_BYTES);
      send_out(random_below(VC_COUNT), MAX_BYTES);
    end

    start = $realtime;
    while ((partner.accepted_times.size() < base_tx + 101 || sop_cycles.size() < base_rx + 101) &&
           $realtime - start < 20000.0) begin
      #50;
    end
    if (partner.accepted_times.size() < base_tx + 101 || sop_cycles.size() < base_rx + 101) begin
      fail($sformatf("workload: %0d packets reached the partner and %0d reached fab_out, 101 each expected",
                     partner.accepted_times.size() - base_tx, sop_cycles.size() - base_rx));
    end else begin
      rx_cycles = sop_cycles[base_rx+100] - sop_cycles[base_rx];
      tx_cycles = int'((partner.accepted_times[base_tx+100] - partner.accepted_times[base_tx]) / core_period);
      $display("FIGURE rx_cycles_per_100_packets %0d", rx_cycles);
      $display("FIGURE tx_cycles_per_100_packets %0d", tx_cycles);
      if (rx_cycles > WORKLOAD_LIMIT) begin
        fail($sformatf("workload: receive direction took %0d core cycles for 100 packets, limit %0d", rx_cycles,
                       WORKLOAD_LIMIT));
      end
      if (tx_cycles > WORKLOAD_LIMIT) begin
        fail($sformatf("workload: transmit direction took %0d core cycles for 100 packets, limit %0d", tx_cycles,
                       WORKLOAD_LIMIT));
      end
    end

    drain(5000.0, "workload");
    check_vc_state("workload");
    check_error_flags('0, "workload");
  endtask

  // every length, every VC, both directions
  task automatic run_lengths();
    int in_lengths[$];
    int out_lengths[$];
    int in_vcs[$];
    int out_vcs[$];
    int in_offset;
    int out_offset;
    int index;
    logic [31:0] data;

    apb_write(REG_OS_INTERVAL, 37);
    partner.os_interval = 29;
    bring_up();
    partner.dut_os_interval_previous = 1024;
    partner.dut_os_interval = 37;

    // weighted round robin with short packets on four VCs
    weights = 32'h1111_2103;
    apb_write(REG_VC_WEIGHT, weights);
    for (int i = 0; i < 24; i++) begin
      for (int v = 0; v < 4; v++) begin
        send_in(v, random_range(1, 40));
      end
    end
    wait_source_below(60, 8000.0);
    weighted_check = 1;
    drain(8000.0, "lengths, weighted");
    weighted_check = 0;
    if (weighted_runs_checked < 20) begin
      fail($sformatf("lengths: the weighted order was judged on %0d packets only", weighted_runs_checked));
    end

    // all lengths in random order, with backpressure and gaps
    weights = {random_word()};
    apb_write(REG_VC_WEIGHT, weights);
    source_gap_percent = 10;
    sink_ready_percent = 80;
    sink_vc_block_percent = 15;
    // eight lengths in a row share a count of data codewords, so length plus offset puts each count on every VC
    in_offset = random_below(VC_COUNT);
    out_offset = random_below(VC_COUNT);
    for (int length = 1; length <= MAX_BYTES; length++) begin
      in_lengths.push_back(length);
      in_vcs.push_back((length + in_offset) % VC_COUNT);
      out_lengths.push_back(length);
      out_vcs.push_back((length + out_offset) % VC_COUNT);
    end

    // one data codeword holds 1 to 4 bytes only, so those lengths come again on the other four VCs
    for (int length = 1; length <= 4; length++) begin
      in_lengths.push_back(length);
      in_vcs.push_back((length + 4 + in_offset) % VC_COUNT);
      out_lengths.push_back(length);
      out_vcs.push_back((length + 4 + out_offset) % VC_COUNT);
    end
    shape_seen_partner = '0;
    shape_seen_out = '0;
    while (in_lengths.size() > 0) begin
      index = random_below(in_lengths.size());
      send_in(in_vcs[index], in_lengths[index]);
      in_lengths.delete(index);
      in_vcs.delete(index);
      index = random_below(out_lengths.size());
      send_out(out_vcs[index], out_lengths[index]);
      out_lengths.delete(index);
      out_vcs.delete(index);
      if (source_queue.size() % 40 == 39) begin
        send_in_malformed(random_below(VC_COUNT), SHAPE_LONG + random_below(4));
      end
      wait_source_below(30, 8000.0);
    end
    for (int shape = SHAPE_LONG; shape <= SHAPE_SOP_INSIDE; shape++) begin
      send_in_malformed(shape, shape);
      send_in(shape, 100);
    end
    drain(30000.0, "lengths");
    for (int count = 1; count <= MAX_CODEWORDS; count++) begin
      if (shape_seen_partner[count] != 8'hFF || shape_seen_out[count] != 8'hFF) begin
        fail($sformatf("lengths: packets of %0d data codewords reached the partner on VCs %b and fab_out on VCs %b only",
                       count, shape_seen_partner[count], shape_seen_out[count]));
      end
    end
    sink_vc_block_percent = 0;
    sink_vc_random = 8'hFF;
    check_vc_state("lengths");
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_FAB_IN]) begin
      fail("lengths: malformed fab_in packets did not set ERROR_FLAGS.FAB_IN");
    end
    check_error_flags(flag(FLAG_FAB_IN), "lengths");
  endtask

  // ordered sequences at every column offset of a packet
  task automatic run_ordered_sequences();
    real start;

    apb_write(REG_OS_INTERVAL, 17);
    partner.os_interval = 17;
    bring_up();
    partner.dut_os_interval_previous = 1024;
    partner.dut_os_interval = 17;
    partner.idle_percent = 100;

    // the interval written before the link came up applies after the next ordered sequence
    start = $realtime;
    while (partner.ordered_spacing_seen == 0 && $realtime - start < 12000.0) begin
      #100;
    end
    if (partner.ordered_spacing_seen == 0) begin
      fail("ordered sequences: OS_INTERVAL of 17 never took effect");
    end

    for (int i = 0; i < 40; i++) begin
      send_in(i % VC_COUNT, MAX_BYTES);
      send_out((i + 3) % VC_COUNT, MAX_BYTES);
    end
    drain(12000.0, "ordered sequences");

    // a new interval takes effect at the next ordered sequence
    apb_write(REG_OS_INTERVAL, 23);
    partner.dut_os_interval_previous = 17;
    partner.dut_os_interval = 23;
    partner.os_interval = 19;
    for (int i = 0; i < 40; i++) begin
      send_in(random_below(VC_COUNT), random_range(1, MAX_BYTES));
      send_out(random_below(VC_COUNT), random_range(1, MAX_BYTES));
    end
    drain(12000.0, "ordered sequences, second interval");
    if (partner.ordered_spacing_seen < 10) begin
      fail($sformatf("ordered sequences: only %0d spacings checked", partner.ordered_spacing_seen));
    end
    if (partner.os_offsets_tx != 9'h1FF) begin
      fail($sformatf("ordered sequences sent inside 276-byte packets at offsets %b only", partner.os_offsets_tx));
    end
    if (partner.os_offsets_rx != 9'h1FF) begin
      fail($sformatf("ordered sequences received inside 276-byte packets at offsets %b only", partner.os_offsets_rx));
    end
    note($sformatf("ordered sequences inside packets, offsets sent %b, received %b", partner.os_offsets_tx,
                   partner.os_offsets_rx));
    check_vc_state("ordered sequences");
    check_error_flags('0, "ordered sequences");
  endtask

  // idle and traffic in turn
  task automatic run_idle_traffic();
    logic [31:0] data;

    apb_write(REG_OS_INTERVAL, 64);
    partner.os_interval = 40;
    bring_up();
    partner.dut_os_interval_previous = 1024;
    partner.dut_os_interval = 64;

    for (int round = 0; round < 10; round++) begin
      #(200 + random_below(900));
      apb_read(REG_LINK_STATUS, data);
      if (data[8:0] != 9'h1FF) begin
        fail($sformatf("idle_traffic: LINK_STATUS %h while idle", data));
      end
      for (int i = random_below(6); i >= 0; i--) begin
        send_in(random_below(VC_COUNT), random_range(1, MAX_BYTES));
        if (round % 2 == 0) begin
          send_out(random_below(VC_COUNT), random_range(1, MAX_BYTES));
        end
      end
      drain(6000.0, "idle_traffic");
    end
    check_vc_state("idle_traffic");
    apb_read(REG_ERROR_FLAGS, data);
    if (data[FLAG_TX_UNDERFLOW +: 4] != 0) begin
      fail($sformatf("idle_traffic: ERROR_FLAGS %h reports a transmit underflow", data));
    end
    check_error_flags('0, "idle_traffic");
  endtask

  // injected errors in both directions
  task automatic run_crc_errors();
    logic [31:0] data;
    int earlier;
    int requests;
    real start;

    apb_write(REG_OS_INTERVAL, 48);
    apb_write(REG_ACK_TIMEOUT, 1024);
    partner.os_interval = 32;
    bring_up();

    // crc-32 errors into the block, repeated on VC 2 with packets in flight behind each
    for (int round = 0; round < 4; round++) begin
      earlier = partner.rewinds[2];
      partner.inject(2, INJECT_DATA_BIT);
      for (int i = 0; i < 6; i++) begin
        send_out(2, random_range(100, MAX_BYTES));
        send_in(2, random_range(1, MAX_BYTES));
      end
      for (int i = 0; i < 3; i++) begin
        send_out(random_below(VC_COUNT), random_range(1, MAX_BYTES));
      end
      drain(8000.0, "crc_errors, crc-32 into the block");
      if (partner.rewinds[2] != earlier + 1) begin
        fail($sformatf("crc_errors: VC 2 was refused %0d times for one crc-32 error", partner.rewinds[2] - earlier));
      end
    end
    apb_read(REG_ERROR_COUNT, data);
    if (data[15:0] != 4 || data[31:16] != 0) begin
      fail($sformatf("crc_errors: ERROR_COUNT %h after four crc-32 errors, 00000004 expected", data));
    end
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_CRC32] || !data[FLAG_REFUSAL_SENT]) begin
      fail($sformatf("crc_errors: ERROR_FLAGS %h lacks CRC32 or REFUSAL_SENT", data));
    end
    check_error_flags(flag(FLAG_CRC32) | flag(FLAG_REFUSAL_SENT), "crc_errors, crc-32 into the block");
    clear_errors();

    // crc-24 errors into the block: a start delimiter, an end delimiter and a plain symbol
    partner.inject(3, INJECT_SOP_BIT);
    for (int i = 0; i < 4; i++) begin
      send_out(3, random_range(1, MAX_BYTES));
    end
    drain(8000.0, "crc_errors, start delimiter");
    partner.inject(4, INJECT_EOP_BIT);
    for (int i = 0; i < 4; i++) begin
      send_out(4, random_range(1, MAX_BYTES));
    end
    drain(8000.0, "crc_errors, end delimiter");
    partner.symbol_faults = 1;
    #600;
    drain(8000.0, "crc_errors, plain symbol");
    apb_read(REG_ERROR_COUNT, data);
    if (data[31:16] != 3 || data[15:0] != 0) begin
      fail($sformatf("crc_errors: ERROR_COUNT %h after three crc-24 errors, 00030000 expected", data));
    end
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_CRC24]) begin
      fail($sformatf("crc_errors: ERROR_FLAGS %h lacks CRC24", data));
    end
    clear_errors();

    // a bad kind, a bad header, a cut packet and illegal lengths into the block
    partner.inject(5, INJECT_BAD_KIND);
    send_out(5, 200);
    send_out(5, 40);
    drain(8000.0, "crc_errors, bad kind");
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_BAD_CODEWORD]) begin
      fail($sformatf("crc_errors: ERROR_FLAGS %h lacks BAD_CODEWORD after a control codeword of a bad kind", data));
    end
    partner.inject(5, INJECT_HEADER);
    send_out(5, 200);
    send_out(5, 40);
    drain(8000.0, "crc_errors, bad header");
    partner.inject(6, INJECT_EXTRA_WORD);
    send_out(6, MAX_BYTES);
    send_out(6, 30);
    drain(8000.0, "crc_errors, 36 data codewords");
    partner.inject(6, INJECT_BAD_PAD);
    send_out(6, 1);
    send_out(6, 2);
    drain(8000.0, "crc_errors, negative length");
    partner.inject(1, INJECT_CUT);
    send_out(1, 150);
    send_out(1, 20);
    drain(8000.0, "crc_errors, cut packet");

    // the partner refuses the block's packets, repeatedly on VC 2
    for (int round = 0; round < 4; round++) begin
      partner.refuse_requests[2] = 1;
      for (int i = 0; i < 6; i++) begin
        send_in(2, random_range(150, MAX_BYTES));
      end
      send_in(random_below(VC_COUNT), 64);
      drain(8000.0, "crc_errors, refusals of VC 2");
    end
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_REWIND]) begin
      fail($sformatf("crc_errors: ERROR_FLAGS %h lacks REWIND after refusals", data));
    end
    check_vc_state("crc_errors, after refusals of VC 2");

    // a bad crc-24 in the block's start delimiter, seen by the partner
    partner.corrupt_sop_requests[4] = 1;
    for (int i = 0; i < 3; i++) begin
      send_in(4, random_range(1, MAX_BYTES));
    end
    drain(8000.0, "crc_errors, start delimiter into the partner");

    // a damaged last packet on a VC, with no later traffic
    partner.inject(5, INJECT_SOP_BIT);
    send_out(5, 120);
    drain(8000.0, "crc_errors, damaged last packet into the block");
    apb_write(REG_ACK_TIMEOUT, 100);
    requests = partner.link_requests_received[6];
    partner.lose_requests[6] = 1;
    send_in(6, 90);
    drain(8000.0, "crc_errors, lost last packet from the block");
    if (partner.link_requests_received[6] == requests) begin
      fail("crc_errors: the block sent no link-request for a lost last packet");
    end
    partner.corrupt_sop_requests[7] = 1;
    send_in(7, 60);
    drain(8000.0, "crc_errors, damaged last packet from the block");
    apb_write(REG_ACK_TIMEOUT, 1024);

    // link-requests from the partner
    earlier = partner.rewinds[3];
    partner.request_link(3, partner.sender_tag[3]);
    #1500;
    if (partner.rewinds[3] != earlier + 1) begin
      fail($sformatf("crc_errors: a link-request with the receiver's tag gave %0d refusals", partner.rewinds[3] - earlier));
    end
    earlier = partner.rewinds[3];
    partner.request_link(3, ~partner.sender_tag[3]);
    #1500;
    if (partner.rewinds[3] != earlier) begin
      fail("crc_errors: a link-request with a stale tag started a refusal");
    end

    // a damaged packet under the receiver's own tag renews a refusal that is still set
    apb_write(REG_ACK_TIMEOUT, 16'hFFFF);
    partner.link_request_timeout_ns = 60000.0;
    partner.symbol_faults = 1;
    #800;
    earlier = partner.rewinds[1];
    partner.inject(1, INJECT_DATA_BIT);
    send_out(1, 200);
    send_out(1, 60);
    drain(3000.0, "crc_errors, damaged packet on a VC still refusing");
    if (partner.rewinds[1] != earlier + 1) begin
      fail($sformatf("crc_errors: a damaged packet on a refusing VC gave %0d refusals, 1 expected",
                     partner.rewinds[1] - earlier));
    end

    // one packet damaged in three transmissions
    earlier = partner.rewinds[2];
    for (int i = 0; i < 3; i++) begin
      partner.inject(2, INJECT_DATA_BIT);
    end
    send_out(2, 150);
    drain(4000.0, "crc_errors, one packet damaged three times");
    if (partner.rewinds[2] != earlier + 3) begin
      fail($sformatf("crc_errors: a packet damaged three times gave %0d refusals, 3 expected",
                     partner.rewinds[2] - earlier));
    end
    partner.link_request_timeout_ns = 1500.0;
    apb_write(REG_ACK_TIMEOUT, 1024);

    // acknowledgements of several VCs arriving during one long packet
    apb_write(REG_ACK_TIMEOUT, 16'hFFFF);
    partner.suppress_acks = 1;
    for (int i = 0; i < 13; i++) begin
      send_in(0, MAX_BYTES);
    end
    for (int v = 2; v <= 4; v++) begin
      send_in(v, 100);
      send_in(v, 100);
    end
    start = $realtime;
    while ((expect_partner[0].size() > 0 || expect_partner[2].size() > 0 || expect_partner[3].size() > 0 ||
            expect_partner[4].size() > 0 || fab_in_space[0]) && $realtime - start < 8000.0) begin
      #20;
    end
    if (fab_in_space[0]) begin
      fail("crc_errors: fab_in_space of VC 0 stayed high with 13 unacknowledged packets");
    end
    partner.ack_release_list = '{0, 2, 3, 4};
    partner.ack_release_vc = 1;
    send_in(1, MAX_BYTES);
    start = $realtime;
    while (!fab_in_space[0] && $realtime - start < 3000.0) begin
      #10;
    end
    if (!fab_in_space[0]) begin
      fail("crc_errors: fab_in_space of VC 0 did not return after acknowledgements during a long packet");
    end
    partner.suppress_acks = 0;
    drain(8000.0, "crc_errors, acknowledgements during a long packet");
    apb_write(REG_ACK_TIMEOUT, 1024);

    drain(8000.0, "crc_errors");
    check_vc_state("crc_errors");
    check_error_flags(flag(FLAG_CRC24) | flag(FLAG_CRC32) | flag(FLAG_REALIGN) | flag(FLAG_BAD_CODEWORD) |
                      flag(FLAG_REWIND) | flag(FLAG_REFUSAL_SENT), "crc_errors");
  endtask

  // no credit and no fabric room on VC 3 while VC 0 runs at line rate
  task automatic run_credit_block();
    logic [31:0] data;
    int base_tx;
    int base_rx;
    int stored;
    real start;
    real tx_cycles;
    real rx_cycles;

    partner.os_interval = 16;
    bring_up();
    partner.os_interval = 1024;

    partner.hold(3, 1);
    sink_vc_mask[3] = 0;
    for (int i = 0; i < 20; i++) begin
      send_in(3, MAX_BYTES);
      send_out(3, MAX_BYTES);
    end
    #2500;
    if (fab_in_space[3]) begin
      fail("credit_block: fab_in_space of VC 3 is high with its bank full");
    end
    base_tx = partner.accepted_times.size();
    base_rx = sop_cycles.size();
    for (int i = 0; i < 40; i++) begin
      send_in(0, MAX_BYTES);
      send_out(0, MAX_BYTES);
    end
    start = $realtime;
    while ((partner.accepted_times.size() < base_tx + 40 || sop_cycles.size() < base_rx + 40) &&
           $realtime - start < 10000.0) begin
      #50;
    end
    if (partner.accepted_times.size() < base_tx + 40 || sop_cycles.size() < base_rx + 40) begin
      fail($sformatf("credit_block: VC 0 stalled behind VC 3: %0d packets sent, %0d received of 40",
                     partner.accepted_times.size() - base_tx, sop_cycles.size() - base_rx));
    end else begin
      tx_cycles = (partner.accepted_times[base_tx+39] - partner.accepted_times[base_tx]) / core_period / 39.0;
      rx_cycles = real'(sop_cycles[base_rx+39] - sop_cycles[base_rx]) / 39.0;
      note($sformatf("credit_block: VC 0 took %0.1f core cycles a packet out and %0.1f in with VC 3 blocked", tx_cycles,
                     rx_cycles));
      if (tx_cycles > 67.5 || rx_cycles > 67.5) begin
        fail($sformatf("credit_block: VC 0 below line rate with VC 3 blocked: %0.1f and %0.1f core cycles a packet",
                       tx_cycles, rx_cycles));
      end
    end
    partner.hold(3, 0);
    sink_vc_mask[3] = 1;
    drain(12000.0, "credit_block");
    check_vc_state("credit_block");

    // fab_in_space at its packet limit: VC 3 without partner credit
    partner.hold(3, 1);
    for (int i = 0; i < 6; i++) begin
      send_in(3, MAX_BYTES);
    end
    send_in(3, 208);
    start = $realtime;
    forever begin
      apb_read(REG_TX_VC_STATUS + 12, data);
      if ((data[7:0] == 0 && data[17:13] == data[22:18]) || $realtime - start > 6000.0) begin
        break;
      end
      #100;
    end
    if (data[7:0] != 0 || data[17:13] != data[22:18]) begin
      fail($sformatf("credit_block: TX_VC_STATUS of VC 3 is %h, no credit and no unacknowledged packet expected", data));
    end
    // Twelve packets of 19 beats leave 28 free, so the packet limit binds
    // before the 24-beat threshold can: the bit stays up at 12 packets and
    // falls with the 13th.
    stored = dut_stored[3];
    for (int i = 0; i < 12; i++) begin
      send_in(3, MAX_BYTES);
    end
    while (dut_stored[3] < stored + 12 && $realtime - start < 12000.0) begin
      #20;
    end
    #20;
    if (!fab_in_space[3]) begin
      fail("credit_block: fab_in_space of VC 3 is low with 12 packets and 28 free beats");
    end
    send_in(3, 16);
    while (dut_stored[3] < stored + 13 && $realtime - start < 14000.0) begin
      #10;
    end
    #20;
    if (fab_in_space[3]) begin
      fail("credit_block: fab_in_space of VC 3 is high with 13 packets");
    end
    partner.hold(3, 0);
    drain(12000.0, "credit_block, space edge");
    check_vc_state("credit_block");
    check_error_flags('0, "credit_block");

    space_threshold_case(0);
    space_threshold_case(1);
    fab_out_burst_case();
  endtask

  // fab_in_space at its beat threshold on VC 5, with nothing retired and fab_in_ready 1.
  // Twelve held packets of 19 beats and a 3-beat packet bring the count to 232 positions,
  // 24 free. The source then starts two one-beat packets and an 18-beat packet as soon
  // as the bit allows, which leaves exactly one position free. With ignore_rule the
  // thirteenth packet has 4 beats (233 positions, so the bit must fall), and the source
  // sends three one-beat packets and an 18-beat packet regardless of the bit. The block
  // must take the first two and refuse the rest.
  task automatic space_threshold_case(input bit ignore_rule);
    logic [31:0] data;
    string what;
    string text;
    int stored;
    int count;
    int first;
    int sop;
    int allowed;
    int short_beats;
    real start;

    what = ignore_rule ? "credit_block, threshold ignored" : "credit_block, threshold";
    partner.hold(5, 1);
    for (int i = 0; i < 6; i++) begin
      send_in(5, MAX_BYTES);
    end
    send_in(5, 208);
    start = $realtime;
    forever begin
      apb_read(REG_TX_VC_STATUS + 20, data);
      if ((data[7:0] == 0 && data[17:13] == data[22:18]) || $realtime - start > 6000.0) begin
        break;
      end
      #100;
    end
    if (data[7:0] != 0 || data[17:13] != data[22:18]) begin
      fail($sformatf("%s: TX_VC_STATUS of VC 5 is %h, no credit and no unacknowledged packet expected", what, data));
    end

    stored = dut_stored[5];
    for (int i = 0; i < 12; i++) begin
      send_in(5, MAX_BYTES);
    end
    while (dut_stored[5] < stored + 12 && $realtime - start < 12000.0) begin
      #20;
    end
    #100;
    if (!fab_in_space[5]) begin
      fail($sformatf("%s: fab_in_space of VC 5 is low with 12 packets and 28 free beats", what));
    end

    trace_vc = 5;
    trace_space.delete();
    trace_ready.delete();
    trace_sops.delete();
    trace_offers.delete();
    @(posedge core_clk);
    #(core_period / 4.0);
    trace_on = 1;
    source_ignore_space = ignore_rule;
    short_beats = ignore_rule ? 4 : 3;
    send_in(5, 16 * short_beats);
    send_in(5, 16);
    send_in(5, 16);
    if (ignore_rule) begin
      send_in_refused(5, 16);
      send_in_refused(5, MAX_BYTES);
    end else begin
      send_in(5, MAX_BYTES);
    end
    while ((source_queue.size() > 0 || source_active) && $realtime - start < 14000.0) begin
      #10;
    end
    #50;
    trace_on = 0;
    source_ignore_space = 0;

    // the packets that the rule allows are offered back to back and move at once
    count = ignore_rule ? 5 : 4;
    allowed = ignore_rule ? 3 : 4;
    if (trace_sops.size() != count || trace_offers.size() != count) begin
      fail($sformatf("%s: %0d sop beats offered and %0d taken on VC 5, %0d expected", what, trace_offers.size(),
                     trace_sops.size(), count));
    end else begin
      first = trace_offers[0];
      text = "";
      for (int c = first - 1; c <= first + 7; c++) begin
        text = {text, $sformatf(" [c%0s%0d space %0d ready %0d", c < first ? "-" : "+", c < first ? first - c : c - first,
                                trace_space[c], trace_ready[c])};
        foreach (trace_offers[k]) begin
          if (trace_offers[k] == c) begin
            text = {text, " sop offered"};
          end
        end
        foreach (trace_sops[k]) begin
          if (trace_sops[k] == c) begin
            text = {text, " sop taken"};
          end
        end
        text = {text, "]"};
      end
      note($sformatf("%s: VC 5 with 228 positions held, a %0d-beat packet from cycle c:%s", what, short_beats, text));
      for (int k = 0; k < allowed; k++) begin
        if (trace_offers[k] != first + (k == 0 ? 0 : short_beats - 1 + k) || trace_sops[k] != trace_offers[k]) begin
          fail($sformatf("%s: sop beat %0d offered in cycle c + %0d and taken in c + %0d, not both in c + %0d, so the worst case was not driven",
                         what, k, trace_offers[k] - first, trace_sops[k] - first, k == 0 ? 0 : short_beats - 1 + k));
        end
        sop = trace_offers[k];
        if (!trace_space[sop - 1]) begin
          fail($sformatf("%s: sop beat %0d in cycle c + %0d came after fab_in_space low", what, k, sop - first));
        end
      end

      // Cycle c + 4 counts the beats up to c + 2 and c + 5 those up to c + 3: 232 and 234 positions
      // with the 3-beat packet, 232 and 233 with the 4-beat one, whose fall comes from the beat
      // count alone because its packet ends in c + 3.
      if (!trace_space[first + 4] || trace_space[first + 5]) begin
        fail($sformatf("%s: fab_in_space of VC 5 is %0d in cycle c + 4 and %0d in c + 5, expected 1 and 0", what,
                       trace_space[first + 4], trace_space[first + 5]));
      end
      if (ignore_rule && trace_space[trace_offers[3] - 1]) begin
        fail($sformatf("%s: the third one-beat packet was allowed by fab_in_space", what));
      end
    end
    if (fab_in_space[5]) begin
      fail($sformatf("%s: fab_in_space of VC 5 is high with 16 packets held", what));
    end
    apb_read(REG_ERROR_FLAGS, data);
    if (data[FLAG_FAB_IN] != ignore_rule) begin
      fail($sformatf("%s: ERROR_FLAGS.FAB_IN is %0d after the sequence", what, data[FLAG_FAB_IN]));
    end

    partner.hold(5, 0);
    drain(12000.0, what);
    check_vc_state(what);
    check_error_flags(ignore_rule ? flag(FLAG_FAB_IN) : '0, what);
    clear_errors();
  endtask

  // Six 18-beat packets wait in the receive buffer on VC 6 while the fabric keeps
  // its ready bit low, and then leave with fab_out_ready held 1. Each packet must take
  // 18 consecutive cycles at fab_out.
  task automatic fab_out_burst_case();
    logic [31:0] data;
    logic [4:0] base;
    int first_sop;
    int first_eop;
    int span;
    int gap_most;
    real start;

    sink_vc_mask[6] = 0;
    apb_read(REG_RX_VC_STATUS + 24, data);
    base = data[4:0];
    for (int i = 0; i < 6; i++) begin
      send_out(6, MAX_BYTES);
    end
    start = $realtime;
    do begin
      #100;
      apb_read(REG_RX_VC_STATUS + 24, data);
    end while (5'(data[4:0] - base) < 5'd6 && $realtime - start < 6000.0);
    if (5'(data[4:0] - base) != 5'd6) begin
      fail($sformatf("credit_block, fab_out burst: %0d of 6 packets received on VC 6", 5'(data[4:0] - base)));
    end
    #200;

    first_sop = burst_sops.size();
    first_eop = burst_eops.size();
    sink_vc_mask[6] = 1;
    start = $realtime;
    while (expect_out[6].size() > 0 && $realtime - start < 4000.0) begin
      #20;
    end
    if (burst_sops.size() - first_sop != 6 || burst_eops.size() - first_eop != 6) begin
      fail($sformatf("credit_block, fab_out burst: %0d sop and %0d eop beats, 6 expected", burst_sops.size() - first_sop,
                     burst_eops.size() - first_eop));
    end else begin
      gap_most = 0;
      for (int k = 0; k < 6; k++) begin
        span = burst_eops[first_eop + k] - burst_sops[first_sop + k] + 1;
        if (span != 18) begin
          fail($sformatf("credit_block, fab_out burst: packet %0d took %0d cycles at fab_out for 18 beats", k, span));
        end
        if (k > 0 && burst_sops[first_sop + k] - burst_eops[first_eop + k - 1] - 1 > gap_most) begin
          gap_most = burst_sops[first_sop + k] - burst_eops[first_eop + k - 1] - 1;
        end
      end
      note($sformatf("credit_block, fab_out burst: 108 beats of six packets in %0d cycles, each packet in 18, at most %0d idle between packets",
                     burst_eops[first_eop + 5] - burst_sops[first_sop] + 1, gap_most));
    end
    drain(4000.0, "credit_block, fab_out burst");
  endtask

  // lane faults, maximum skew and a slow partner clock
  task automatic run_lock_skew();
    logic [31:0] data;
    real start;

    apb_write(REG_OS_INTERVAL, 32);
    partner.os_interval = 24;
    bring_up();
    traffic_depth = 4;
    traffic_on = 1;
    #2500;

    // a bit slip on lane 2
    partner.slip_lane(2);
    #3000;
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_REALIGN]) begin
      fail($sformatf("lock_skew: ERROR_FLAGS %h lacks REALIGN after a bit slip on lane 2", data));
    end
    wait_link_up(6000.0);

    // bad headers on lane 1
    partner.header_faults[1] = 24;
    #3000;
    wait_link_up(6000.0);

    // a slip on the most delayed lane
    partner.slip_lane(1);
    #3000;
    wait_link_up(6000.0);

    // fifteen bad headers in a row on every lane, twice, with 64 good ones between them, keep block lock
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 64; i++) begin
        partner.header_pattern[lane].push_back(0);
      end
      for (int burst = 0; burst < 2; burst++) begin
        for (int i = 0; i < 15; i++) begin
          partner.header_pattern[lane].push_back(1);
        end
        for (int i = 0; i < 64; i++) begin
          partner.header_pattern[lane].push_back(0);
        end
      end
    end
    watch_lock(1, "fifteen bad headers in 64");
    wait_link_up(6000.0);

    // sixteen bad headers, one in four, unlock every lane at the sixteenth
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 16; i++) begin
        partner.header_pattern[lane].push_back(1);
        for (int k = 0; k < 3; k++) begin
          partner.header_pattern[lane].push_back(0);
        end
      end
    end
    watch_lock(0, "sixteen bad headers in 64");
    wait_link_up(8000.0);

    // a status column that gives lane 3 the number of lane 1 does not match as a marker
    clear_errors();
    partner.status_lane_faults = 1;
    start = $realtime;
    while (partner.status_lane_faults > 0 && $realtime - start < 6000.0) begin
      #100;
    end
    #1500;
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_REALIGN]) begin
      fail($sformatf("lock_skew: ERROR_FLAGS %h lacks REALIGN after a status column with a wrong lane number", data));
    end
    wait_link_up(6000.0);
    traffic_on = 0;
    drain(12000.0, "lock_skew");
    check_vc_state("lock_skew");
    check_error_flags(flag(FLAG_CRC24) | flag(FLAG_CRC32) | flag(FLAG_REALIGN) | flag(FLAG_BAD_CODEWORD) |
                      flag(FLAG_REWIND) | flag(FLAG_REFUSAL_SENT), "lock_skew");
  endtask

  // LINK_STATUS while header patterns go out on the lanes and for 1,500 ns after them: every lane keeps block lock
  // throughout, or every lane loses it
  task automatic watch_lock(input bit held, input string what);
    logic [31:0] data;
    logic [3:0] lost;
    real start;
    real quiet;
    bit pending;

    start = $realtime;
    quiet = -1.0;
    lost = '0;
    while ($realtime - start < 6000.0 && (quiet < 0.0 || $realtime - quiet < 1500.0)) begin
      apb_read(REG_LINK_STATUS, data);
      for (int lane = 0; lane < 4; lane++) begin
        if (!data[lane] && !lost[lane]) begin
          lost[lane] = 1;
          if (held) begin
            fail($sformatf("lock_skew: lane %0d lost block lock after %s, LINK_STATUS %h", lane, what, data));
          end
        end
      end
      pending = 0;
      for (int lane = 0; lane < 4; lane++) begin
        pending |= partner.header_pattern[lane].size() > 0;
      end
      if (quiet < 0.0 && !pending) begin
        quiet = $realtime;
      end
    end
    if (quiet < 0.0) begin
      fail($sformatf("lock_skew: the header patterns for %s did not go out", what));
    end else if (!held && lost != 4'hF) begin
      fail($sformatf("lock_skew: lanes %b only lost block lock after %s", lost, what));
    end
  endtask

  // resets of the lane and transmit domains in mid-traffic
  task automatic run_resets();
    int rewinds_before[8];
    int refused;

    apb_write(REG_OS_INTERVAL, 32);
    partner.os_interval = 24;
    bring_up();
    traffic_depth = 4;
    traffic_on = 1;

    for (int round = 0; round < 8; round++) begin
      #(500 + random_below(400));
      for (int v = 0; v < VC_COUNT; v++) begin
        rewinds_before[v] = partner.rewinds[v];
      end
      @(posedge core_clk);
      #((round / 4) * core_period / 2.0 + (round % 4) * 0.37);
      lane_reset_pulse(round % 4);
      wait_link_up(6000.0);
      #600;
      refused = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        refused += partner.rewinds[v] - rewinds_before[v];
      end
      if (refused == 0) begin
        fail($sformatf("resets: no refusal after a reset of lane %0d", round % 4));
      end
    end

    for (int round = 0; round < 4; round++) begin
      #(500 + random_below(400));
      @(posedge core_clk);
      #(round * tx_period / 4.0);
      partner.errors_allowed++;
      tx_reset_pulse();
      #1500;
      if (!partner.rx_aligned) begin
        fail("resets: the partner did not realign after a transmit reset");
      end
      wait_link_up(6000.0);
      partner.errors_allowed--;
    end

    traffic_on = 0;
    drain(12000.0, "resets of lanes");
    check_vc_state("resets of lanes");
  endtask

  // The top pops a column every fourth core cycle at most, so the elastic buffers overflow only when the
  // partner's clock runs far above its tolerance. Each round overflows every lane, then resets the four receive
  // domains together, which must not report an overflow.
  task automatic run_overflow();
    logic [31:0] data;
    real nominal;

    apb_write(REG_OS_INTERVAL, 32);
    partner.os_interval = 24;
    bring_up();
    traffic_depth = 2;
    traffic_on = 1;
    nominal = rx_period;
    for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
      #(300 + random_below(300));
      apb_read(REG_ERROR_FLAGS, data);
      if (data[FLAG_RX_OVERFLOW +: 4] != 0) begin
        fail($sformatf("overflow: ERROR_FLAGS %h reports an overflow with the partner clock in tolerance", data));
      end
      note($sformatf("overflow: partner clock at %0.3f ns", OVERFLOW_PERIOD));
      rx_period = OVERFLOW_PERIOD;
      partner.rx_period_ns = OVERFLOW_PERIOD;
      #(OVERFLOW_NS);
      rx_period = nominal;
      partner.rx_period_ns = nominal;
      wait_link_up(8000.0);
      apb_read(REG_ERROR_FLAGS, data);
      if (data[FLAG_RX_OVERFLOW +: 4] != 4'hF) begin
        fail($sformatf("overflow: ERROR_FLAGS %h after every lane overflowed, RX_OVERFLOW of all four lanes expected",
                       data));
      end
      #300;
      clear_errors();

      @(posedge rx_rclk2);
      #(round * 0.41);
      note("rx_rst0_n to rx_rst3_n asserted");
      rx_rst0_n = 0;
      rx_rst1_n = 0;
      rx_rst2_n = 0;
      rx_rst3_n = 0;
      #(LANE_RESET_CYCLES * rx_period);
      rx_rst0_n = 1;
      rx_rst1_n = 1;
      rx_rst2_n = 1;
      rx_rst3_n = 1;
      wait_link_up(8000.0);
      #300;
      apb_read(REG_ERROR_FLAGS, data);
      if (data[FLAG_RX_OVERFLOW +: 4] != 0) begin
        fail($sformatf("overflow: ERROR_FLAGS %h reports an overflow after a reset of the receive domains", data));
      end
      clear_errors();
    end
    traffic_on = 0;
    drain(12000.0, "overflow");
    check_vc_state("overflow");
  endtask

  // core, apb and all resets in mid-traffic
  task automatic program_registers();
    apb_write(REG_OS_INTERVAL, 32);
    apb_write(REG_VC_WEIGHT, 32'h2131_2121);
    apb_write(REG_ACK_TIMEOUT, 3000);
  endtask

  task automatic after_core_reset(input string what);
    #100;
    apb_expect(REG_VC_WEIGHT, 32'h1111_1111, {what, ": VC_WEIGHT after a core reset"});
    wait_link_up(8000.0);
    program_registers();
    #400;
    clear_errors();
  endtask

  task automatic run_resets_core();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    int rewinds_before[8];

    partner.os_interval = 24;
    program_registers();
    bring_up();
    traffic_depth = 4;
    traffic_on = 1;

    // core reset alone, stepped over a column
    for (int round = 0; round < 4; round++) begin
      #(700 + random_below(500));
      @(posedge tx_clk);
      #(round * 1.13);
      core_reset_pulse();

      // an access in the first pclk cycle after the reset, while pclk may still see it
      apb_transfer(0, REG_ID, '0, data, error, waits);
      if (!(error && data == 0) && !(!error && data == ID_VALUE)) begin
        fail($sformatf("resets: ID read right after a core reset gave %h, pslverr %0d", data, error));
      end
      after_core_reset("resets, core");
    end

    // apb reset alone, with accesses right after it; the link first settles, because replays lost to the last
    // core reset are recovered by refusals that could otherwise fall in this window
    traffic_on = 0;
    drain(12000.0, "resets, before the APB reset");
    traffic_on = 1;
    #300;
    apb_expect(REG_VC_WEIGHT, 32'h2131_2121, "resets: VC_WEIGHT before an APB reset");
    for (int v = 0; v < VC_COUNT; v++) begin
      rewinds_before[v] = partner.rewinds[v];
    end
    @(posedge pclk);
    presetn = 0;
    #(APB_RESET_CYCLES * pclk_period);
    presetn = 1;
    apb_expect(REG_VC_WEIGHT, 32'h2131_2121, "resets: VC_WEIGHT right after an APB reset");
    apb_expect(REG_ACK_TIMEOUT, 3000, "resets: ACK_TIMEOUT after an APB reset");

    // an apb reset that abandons a write
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= 1;
    apb_paddr <= REG_VC_WEIGHT;
    apb_pwdata <= 32'h3333_3333;
    @(posedge pclk);
    apb_penable <= 1;
    #(pclk_period * 0.3);
    presetn = 0;
    @(posedge pclk);
    apb_psel <= 0;
    apb_penable <= 0;
    #(APB_RESET_CYCLES * pclk_period);
    presetn = 1;
    apb_transfer(0, REG_VC_WEIGHT, '0, value, error, waits);
    if (error || (value != 32'h2131_2121 && value != 32'h3333_3333)) begin
      fail($sformatf("resets: VC_WEIGHT %h (pslverr %0d) after an abandoned write", value, error));
    end
    apb_write(REG_VC_WEIGHT, 32'h2131_2121);
    for (int v = 0; v < VC_COUNT; v++) begin
      if (partner.rewinds[v] != rewinds_before[v]) begin
        fail($sformatf("resets: an APB reset disturbed the link on VC %0d", v));
      end
    end

    // every reset at once
    for (int round = 0; round < 2; round++) begin
      #(700 + random_below(500));
      @(posedge rx_rclk1);
      #(round * 0.77);
      partner.errors_allowed++;
      all_reset_pulse();
      after_core_reset("resets, all");
      partner.errors_allowed--;

      // The first columns after the reset start a link-wide refusal, which ends on a VC only when the VC accepts a
      // packet, so every VC gets one before the flags are read and cleared.
      traffic_on = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        send_out(v, random_range(1, MAX_BYTES));
      end
      drain(12000.0, "resets, all");
      check_error_flags(flag(FLAG_REWIND) | flag(FLAG_REFUSAL_SENT), "resets, all");
      clear_errors();
      traffic_on = 1;
    end

    traffic_on = 0;
    drain(12000.0, "resets of core");
    check_vc_state("resets of core");
    check_error_flags('0, "resets of core");
  endtask

  // a fork with join here trips a code generation fault of Verilator 5.046 when functions are split, so the
  // reset runs beside the transfer with join_none and this flag
  bit sweep_reset_done;

  // a core reset asserted in each pclk cycle of a transfer, in steps of 3.7 ns
  task automatic core_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit write;
    int waits;

    for (int step = 0; step < 48; step++) begin
      write = step % 2;
      apb_write(REG_VC_WEIGHT, 32'h2222_2222);
      sweep_reset_done = 0;
      fork
        begin
          @(posedge pclk);
          #((step / 2) * 3.7 + 0.3);
          core_rst_n = 0;
          #(CORE_RESET_CYCLES * core_period);
          core_rst_n = 1;
          sweep_reset_done = 1;
        end
      join_none
      apb_transfer(write, write ? REG_VC_WEIGHT : REG_ID, 32'h4444_4444, data, error, waits);
      wait (sweep_reset_done);
      if (error && data != 0) begin
        fail($sformatf("apb: transfer met by a core reset at step %0d ended with pslverr and read %h", step, data));
      end
      if (!write && !error && data != ID_VALUE) begin
        fail($sformatf("apb: ID read met by a core reset at step %0d gave %h", step, data));
      end

      // the core reset state reaches pclk through a synchronizer
      #(3 * pclk_period);
      apb_transfer(0, REG_VC_WEIGHT, '0, value, error, waits);
      // the reset meets or follows every transfer of the sweep, so no write may survive it
      if (error || value != 32'h1111_1111) begin
        fail($sformatf("apb: VC_WEIGHT %h (pslverr %0d) after a core reset at step %0d of a %s", value, error, step,
                       write ? "write" : "read"));
      end
      apb_expect(REG_ACK_TIMEOUT, 2048, $sformatf("apb: ACK_TIMEOUT after a core reset at step %0d", step));
    end
  endtask

  // an apb reset asserted in each pclk cycle of a transfer; the master abandons the transfer with it
  task automatic apb_reset_sweep();
    logic [31:0] value;
    bit write;
    bit error;
    int waits;

    apb_write(REG_ACK_TIMEOUT, 3000);
    for (int step = 0; step < 96; step++) begin
      write = step % 2;

      // an extra read flips the request toggle, so that each offset meets a transfer of either toggle value
      if ((step / 2) % 2 == 1) begin
        apb_read(REG_ID, value);
      end
      apb_write(REG_VC_WEIGHT, 32'h2222_2222);
      sweep_reset_done = 0;
      fork
        begin
          @(posedge pclk);
          #((step / 4) * 3.7 + 0.3);
          presetn = 0;
          #(APB_RESET_CYCLES * pclk_period);
          presetn = 1;
          sweep_reset_done = 1;
        end
      join_none

      // the master abandons the transfer when the reset comes
      @(posedge pclk);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write;
      apb_paddr <= write ? REG_VC_WEIGHT : REG_ID;
      apb_pwdata <= 32'h5555_5555;
      @(posedge pclk);
      if (presetn) begin
        apb_penable <= 1;
        do begin
          @(posedge pclk);
        end while (presetn && !apb_pready);
      end
      if (presetn && apb_pready && !write && (apb_pslverr || apb_prdata != ID_VALUE)) begin
        fail($sformatf("apb: ID read before an APB reset at step %0d gave %h, pslverr %0d", step, apb_prdata,
                       apb_pslverr));
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_pwrite <= 0;
      wait (sweep_reset_done);

      // the first transfer after the reset must not see the abandoned one; it starts 0 to 3 cycles after the
      // release, so that a late completion of the abandoned transfer would meet its access phase
      repeat ((step / 4) % 4) @(posedge pclk);
      apb_transfer(0, REG_ACK_TIMEOUT, '0, value, error, waits);
      if (error || value != 3000) begin
        fail($sformatf("apb: ACK_TIMEOUT read right after an APB reset at step %0d gave %h, pslverr %0d", step, value,
                       error));
      end
      apb_transfer(0, REG_VC_WEIGHT, '0, value, error, waits);
      if (error || (value != 32'h2222_2222 && !(write && value == 32'h5555_5555))) begin
        fail($sformatf("apb: VC_WEIGHT %h (pslverr %0d) after an APB reset at step %0d of a %s", value, error, step,
                       write ? "write" : "read"));
      end
    end
    apb_write(REG_VC_WEIGHT, 32'h1111_1111);
    apb_write(REG_ACK_TIMEOUT, 2048);
  endtask

  // every address one index bit away from a writable register takes a write of ones and a read, and the
  // writable registers keep their values; run with ERROR_FLAGS.CRC24 set and one crc-24 error counted
  task automatic alias_sweep();
    logic [9:0] writable[6];
    logic [9:0] index;
    logic [31:0] data;
    bit error;
    int waits;
    int count;

    writable = '{10'd1, 10'd2, 10'd3, 10'd4, 10'd6, 10'd7};
    count = 0;
    foreach (writable[w]) begin
      for (int b = 0; b < 10; b++) begin
        index = writable[w] ^ (10'd1 << b);
        if (index inside {10'd1, 10'd2, 10'd3, 10'd4, 10'd6, 10'd7}) begin
          continue;
        end
        count++;
        apb_transfer(1, {index, 2'b00}, '1, data, error, waits);
        if (error != (index >= 10'd24)) begin
          fail($sformatf("apb: write to %h ended with pslverr %0d", {index, 2'b00}, error));
        end
        apb_transfer(0, {index, 2'b00}, '0, data, error, waits);
        if (error != (index >= 10'd24) || (error && data != 0) || (index == 10'd0 && data != ID_VALUE)) begin
          fail($sformatf("apb: read of %h gave %h, pslverr %0d", {index, 2'b00}, data, error));
        end
      end
    end
    apb_expect(REG_CONTROL, 32'h1, "apb: CONTROL after writes to its neighbours");
    apb_expect(REG_OS_INTERVAL, 40, "apb: OS_INTERVAL after writes to its neighbours");
    apb_expect(REG_VC_WEIGHT, 32'h1111_1111, "apb: VC_WEIGHT after writes to its neighbours");
    apb_expect(REG_ACK_TIMEOUT, 2048, "apb: ACK_TIMEOUT after writes to its neighbours");
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_CRC24]) begin
      fail($sformatf("apb: ERROR_FLAGS %h lost CRC24 to writes at other addresses", data));
    end
    apb_expect(REG_ERROR_COUNT, 32'h0001_0000, "apb: ERROR_COUNT after writes to its neighbours");
    note($sformatf("apb: %0d neighbouring addresses written", count));
  endtask

  // registers
  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int waits;
    int counted;
    int lower;
    int upper;
    real write_start;
    real write_end;
    logic [11:0] unmapped[6];

    // reset values, before the partner starts
    apb_expect(REG_ID, ID_VALUE, "apb: ID");
    apb_expect(REG_CONTROL, 32'h1, "apb: CONTROL reset value");
    apb_expect(REG_OS_INTERVAL, 1024, "apb: OS_INTERVAL reset value");
    apb_expect(REG_VC_WEIGHT, 32'h1111_1111, "apb: VC_WEIGHT reset value");
    apb_expect(REG_ACK_TIMEOUT, 2048, "apb: ACK_TIMEOUT reset value");
    apb_expect(REG_LINK_STATUS, 0, "apb: LINK_STATUS reset value");
    apb_expect(REG_ERROR_FLAGS, 0, "apb: ERROR_FLAGS reset value");
    apb_expect(REG_ERROR_COUNT, 0, "apb: ERROR_COUNT reset value");
    for (int v = 0; v < VC_COUNT; v++) begin
      apb_expect(REG_TX_VC_STATUS + 4 * v, 32'h80, "apb: TX_VC_STATUS reset value");
      apb_expect(REG_RX_VC_STATUS + 4 * v, 0, "apb: RX_VC_STATUS reset value");
    end

    // read and write
    apb_write(REG_CONTROL, 32'hFFFF_FFF1);
    apb_expect(REG_CONTROL, 32'hF1, "apb: CONTROL fields");
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_OS_INTERVAL, 5);
    apb_expect(REG_OS_INTERVAL, 16, "apb: OS_INTERVAL below 16");
    apb_write(REG_OS_INTERVAL, 32'hFFFF_F7FF);
    apb_expect(REG_OS_INTERVAL, 32'h7FF, "apb: OS_INTERVAL field");
    apb_write(REG_OS_INTERVAL, 1024);
    apb_write(REG_VC_WEIGHT, 32'h0F1E_2D3C);
    apb_expect(REG_VC_WEIGHT, 32'h0F1E_2D3C, "apb: VC_WEIGHT");
    apb_write(REG_VC_WEIGHT, 32'h1111_1111);
    apb_write(REG_ACK_TIMEOUT, 17);
    apb_expect(REG_ACK_TIMEOUT, 256, "apb: ACK_TIMEOUT below 256");
    apb_write(REG_ACK_TIMEOUT, 32'h0001_F00D);
    apb_expect(REG_ACK_TIMEOUT, 32'hF00D, "apb: ACK_TIMEOUT field");
    apb_write(REG_ACK_TIMEOUT, 2048);

    // read-only registers ignore writes, without an error
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_LINK_STATUS, '1);
    apb_write(REG_TX_VC_STATUS + 8, 32'h5555_5555);
    apb_write(REG_RX_VC_STATUS + 20, '1);
    apb_expect(REG_ID, ID_VALUE, "apb: ID after a write");
    apb_expect(REG_LINK_STATUS, 0, "apb: LINK_STATUS after a write");
    apb_expect(REG_TX_VC_STATUS + 8, 32'h80, "apb: TX_VC_STATUS after a write");
    apb_expect(REG_RX_VC_STATUS + 20, 0, "apb: RX_VC_STATUS after a write");

    // address bits 1:0 are ignored
    apb_expect(REG_ID | 12'h3, ID_VALUE, "apb: ID at a byte address");
    apb_expect(REG_ACK_TIMEOUT | 12'h2, 2048, "apb: ACK_TIMEOUT at a byte address");

    // unmapped addresses
    unmapped = '{12'h060, 12'h07C, 12'h100, 12'h404, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_transfer(1, unmapped[i], 32'hDEAD_BEEF, data, error, waits);
      if (!error) begin
        fail($sformatf("apb: write to unmapped %h without pslverr", unmapped[i]));
      end
      apb_transfer(0, unmapped[i], '0, data, error, waits);
      if (!error || data != 0) begin
        fail($sformatf("apb: read of unmapped %h gave %h, pslverr %0d", unmapped[i], data, error));
      end
    end
    apb_expect(REG_CONTROL, 32'h1, "apb: CONTROL after unmapped writes");
    apb_expect(REG_OS_INTERVAL, 1024, "apb: OS_INTERVAL after unmapped writes");
    apb_expect(REG_VC_WEIGHT, 32'h1111_1111, "apb: VC_WEIGHT after unmapped writes");
    apb_expect(REG_ACK_TIMEOUT, 2048, "apb: ACK_TIMEOUT after unmapped writes");

    // accesses during a core reset
    apb_write(REG_VC_WEIGHT, 32'h2222_2222);
    core_rst_n = 0;
    #100;
    apb_transfer(1, REG_VC_WEIGHT, 32'h4444_4444, data, error, waits);
    if (!error) begin
      fail("apb: write during core reset without pslverr");
    end
    apb_transfer(0, REG_ID, '0, data, error, waits);
    if (!error || data != 0) begin
      fail($sformatf("apb: read during core reset gave %h, pslverr %0d", data, error));
    end
    #100;
    core_rst_n = 1;
    #50;
    apb_expect(REG_VC_WEIGHT, 32'h1111_1111, "apb: VC_WEIGHT after a core reset");

    // resets that meet a transfer in each of its cycles
    core_reset_sweep();
    apb_reset_sweep();

    // link up for event registers
    apb_write(REG_OS_INTERVAL, 40);
    partner.os_interval = 30;
    partner.start();
    bring_up();

    // one-bit flags clear on a written 1
    partner.symbol_faults = 1;
    #800;
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_CRC24]) begin
      fail($sformatf("apb: ERROR_FLAGS %h after a crc-24 error", data));
    end
    alias_sweep();
    apb_write(REG_ERROR_FLAGS, ~flag(FLAG_CRC24));
    apb_read(REG_ERROR_FLAGS, data);
    if (!data[FLAG_CRC24]) begin
      fail("apb: ERROR_FLAGS.CRC24 cleared by a written 0");
    end
    apb_write(REG_ERROR_FLAGS, flag(FLAG_CRC24));
    apb_read(REG_ERROR_FLAGS, data);
    if (data[FLAG_CRC24]) begin
      fail("apb: ERROR_FLAGS.CRC24 not cleared by a written 1");
    end
    apb_read(REG_ERROR_COUNT, data);
    if (data != 32'h0001_0000) begin
      fail($sformatf("apb: ERROR_COUNT %h after one crc-24 error", data));
    end
    apb_write(REG_ERROR_COUNT, 32'h1234);
    apb_expect(REG_ERROR_COUNT, 0, "apb: ERROR_COUNT after a write");

    // clears that meet a stream of crc-24 errors
    partner.idle_percent = 0;
    partner.symbol_fault_times.delete();
    partner.symbol_faults = 100000;
    for (int i = 0; i < 12; i++) begin
      #(37.0 + i * 1.7);
      write_start = $realtime;
      apb_write(REG_ERROR_COUNT, 0);
      apb_write(REG_ERROR_FLAGS, flag(FLAG_CRC24));
      write_end = $realtime;
      apb_read(REG_ERROR_FLAGS, data);
      if (!data[FLAG_CRC24]) begin
        fail("apb: ERROR_FLAGS.CRC24 low while crc-24 errors keep arriving");
      end
    end
    #(400.0);
    partner.symbol_faults = 0;
    #500;
    apb_read(REG_ERROR_COUNT, data);
    lower = 0;
    upper = 0;
    foreach (partner.symbol_fault_times[i]) begin
      if (partner.symbol_fault_times[i] > write_start - 150.0) begin
        upper++;
      end
      if (partner.symbol_fault_times[i] > write_end + 150.0) begin
        lower++;
      end
    end
    counted = data[31:16];
    note($sformatf("apb: %0d crc-24 errors counted after the last clear, %0d to %0d sent", counted, lower, upper));
    if (counted < lower || counted > upper) begin
      fail($sformatf("apb: ERROR_COUNT counted %0d crc-24 errors after its clear, %0d to %0d expected", counted,
                     lower, upper));
    end
    partner.idle_percent = 50;
    wait_link_up(6000.0);
    clear_errors();

    // received words inverted on lanes 0 and 2
    apb_write(REG_CONTROL, 32'h51);
    partner.lane_invert[0] = 1;
    partner.lane_invert[2] = 1;
    wait_link_up(8000.0);
    for (int i = 0; i < 10; i++) begin
      send_in(random_below(VC_COUNT), random_range(1, MAX_BYTES));
      send_out(random_below(VC_COUNT), random_range(1, MAX_BYTES));
    end
    drain(8000.0, "apb, inverted lanes");
    apb_write(REG_CONTROL, 32'h1);
    partner.lane_invert[0] = 0;
    partner.lane_invert[2] = 0;
    wait_link_up(8000.0);

    // transmitters stopped and started again, at varied points of the line, because each restart must begin
    // from a disparity of zero whatever the disparity was when the transmitters stopped
    for (int round = 0; round < 4; round++) begin
      #(random_below(200));
      partner.errors_allowed++;
      apb_write(REG_CONTROL, 32'h0);
      #(300 + random_below(300));
      apb_write(REG_CONTROL, 32'h1);
      #1500;
      wait_link_up(8000.0);
      partner.errors_allowed--;
      for (int i = 0; i < 5; i++) begin
        send_in(random_below(VC_COUNT), random_range(1, MAX_BYTES));
        send_out(random_below(VC_COUNT), random_range(1, MAX_BYTES));
      end
      drain(8000.0, "apb, transmitters restarted");
    end
    check_vc_state("apb");
  endtask

  // The VC was idle and acknowledged before its packets were queued, so its first link-request after that is
  // formed at least ACK_TIMEOUT later. A refusal formed RECEIVE_LATENCY_MAX_NS before then has rewound the
  // block by then. A request that carries the other tag, ahead of a packet with that tag, was therefore formed
  // after the rewind and before the start delimiter of a packet selected before it.
  function automatic bit request_window(int vc, real queued_at, output bit at_expected, output string text);
    request_record_t record;
    real sent_by;

    at_expected = 0;
    sent_by = queued_at + REQUEST_TIMEOUT * core_period - RECEIVE_LATENCY_MAX_NS;
    for (int i = 0; i < partner.request_records.size(); i++) begin
      record = partner.request_records[i];
      if (record.vc == vc && record.request_time > queued_at) begin
        text = $sformatf("VC %0d link-request tag %0d at %0.1f ns, next packet ackID %0d tag %0d, %0d expected",
                         vc, record.request_tag, record.request_time, record.packet_ackid, record.packet_tag,
                         record.expected);
        if (record.request_tag != record.packet_tag ||
            !partner.refused_with_other_tag(vc, record.request_tag, sent_by, record.request_time)) begin
          return 0;
        end
        at_expected = record.packet_ackid == record.expected;
        return 1;
      end
    end
    text = $sformatf("VC %0d no link-request", vc);
    return 0;
  endfunction

  // The transmitters are stopped, so that packets wait selected and not started. The partner holds back the
  // refusals of both VCs that its loss of lock starts, and lets the subject VC's refusal go once the packets
  // wait. The block rewinds that VC and selects its first packet again, which starts ACK_TIMEOUT afresh, and
  // forms the link-request when the transmitters run again, ahead of the packets that still carry the old tag.
  // A packet can only be selected again if the stopped transmit path holds all but one of the queued packets,
  // so the rounds vary the count around the five that this takes. The subject VC is the lower-numbered one,
  // so that its request goes first.
  task automatic run_link_request_tag();
    int subject_vc;
    int filler_vc;
    int fillers;
    int subjects;
    int windows;
    int windows_expected;
    bit at_expected;
    string text;
    real queued_at;

    apb_write(REG_ACK_TIMEOUT, REQUEST_TIMEOUT);
    // the partner's default interval again after the replay latency rounds; the lanes stay without skew
    partner.os_interval = 32;
    bring_up();
    windows = 0;
    windows_expected = 0;
    for (int round = 0; round < REQUEST_ROUNDS; round++) begin
      subject_vc = round % 4;
      filler_vc = 7 - round % 4;
      fillers = REQUEST_FILLERS[round];
      subjects = REQUEST_SUBJECTS[round];

      // a packet accepted on each VC clears a refusal left by an earlier loss of lock, so that this one turns
      // the tag; then every acknowledgement has reached the block
      send_in(subject_vc, random_range(1, 12));
      send_in(filler_vc, random_range(1, 12));
      drain(8000.0, "link_request_tag, before the round");
      #1500;
      partner.request_records.delete();
      partner.hold_acknowledgements(subject_vc, 1);
      partner.hold_acknowledgements(filler_vc, 1);
      partner.errors_allowed++;
      apb_write(REG_CONTROL, 32'h0);
      #40;
      queued_at = $realtime;
      for (int i = 0; i < fillers; i++) begin
        send_in(filler_vc, random_range(1, 12));
      end
      for (int i = 0; i < subjects; i++) begin
        send_in(subject_vc, random_range(1, 12));
      end
      #(REQUEST_REFUSAL_NS);
      partner.hold_acknowledgements(subject_vc, 0);
      #(REQUEST_STOP_NS - REQUEST_REFUSAL_NS);
      apb_write(REG_CONTROL, 32'h1);
      wait_link_up(8000.0);
      partner.hold_acknowledgements(filler_vc, 0);
      partner.errors_allowed--;
      drain(8000.0, "link_request_tag, transmitters restarted");

      // a VC that took an old-tag packet under a turned-back tag would stall here
      for (int i = 0; i < 3; i++) begin
        send_in(subject_vc, random_range(1, MAX_BYTES));
        send_in(filler_vc, random_range(1, MAX_BYTES));
      end
      drain(8000.0, "link_request_tag, traffic after the link-requests");

      if (request_window(subject_vc, queued_at, at_expected, text)) begin
        windows++;
        windows_expected += at_expected;
        text = {text, ", in the window"};
      end
      note($sformatf("link_request_tag: round %0d, %0d packets on VC %0d then %0d on VC %0d: %s", round, fillers,
                     filler_vc, subjects, subject_vc, text));
    end
    note($sformatf("link_request_tag: %0d link-requests formed after a rewind ahead of an old-tag packet, %0d of them ahead of the packet that the partner expected next",
                   windows, windows_expected));
    if (windows == 0) begin
      fail("link_request_tag: no link-request was formed in the window after a rewind");
    end
    if (windows_expected == 0) begin
      fail("link_request_tag: no link-request was formed ahead of an old-tag packet that the partner expected next");
    end
    check_vc_state("link_request_tag");
    check_error_flags(flag(FLAG_REWIND), "link_request_tag");
  endtask

  // replay latency rounds
  localparam int LATENCY_ROUNDS_MIN = 32;
  localparam int LATENCY_ROUNDS_MAX = 64;
  localparam int LATENCY_LENGTHS[6] = '{MAX_BYTES, 1, 64, 200, 17, 120};
  localparam int SLOT_PHASES = 8;
  localparam int SLOT_STEP_CYCLES = 32;
  localparam int SKEW_LIMIT_CODEWORDS = 8;
  localparam int SKEW_ROUNDS = 12;

  // the state of the current round, which the lane-port probe of the replay-latency check reads
  bit latency_round_open = 0;
  int latency_round_vc;
  int latency_round_length;
  int latency_round_repeats;
  int latency_round_phase;
  bit latency_round_skip;
  logic [63:0] latency_round_first_word;
  int latency_lane_delay[4] = '{0, 0, 0, 0};
  bit latency_rounds_done = 0;
  real latency_worst_ns = 0.0;

  // The transmit slot is taken from lane 0 at the phy_tx pins. Once the partner holds block lock, the bits of
  // the codeword that it has begun end the word that left at the last tx_clk edge, which places the boundary.
  real slot_boundary = 0.0;

  always @(negedge tx_clk) begin
    if (partner != null && partner.rx_locked[0]) begin
      slot_boundary = $realtime - tx_period / 2.0 - partner.rx_bits[0].size() * tx_period / 32.0;
    end
  end

  function automatic int slot_phase(real at);
    real slot;
    real offset;

    slot = 67.0 * tx_period / 32.0;
    offset = at - slot_boundary;
    offset = offset - slot * $floor(offset / slot);
    return int'($floor(offset / slot * SLOT_PHASES)) % SLOT_PHASES;
  endfunction

  // One refusal on an idle link, with a skip column just ahead of it if asked. The phase is -1 when no replay
  // was measured.
  task automatic latency_round(input int round, input bit skip, output int phase);
    int vc;
    int length;
    int repeats;
    real nominal;
    string after;

    vc = (3 * round + 1) % VC_COUNT;
    length = LATENCY_LENGTHS[round % 6];
    repeats = (round % 2 == 0) ? 8 : 1;
    nominal = rx_period;
    #(20 + random_below(60));

    // With equal partner and transmit clocks a refusal would meet the transmit slot at nearly one phase, so the
    // partner's clocks run fast for 32 cycles and come back three eighths of a slot later.
    rx_period = nominal - 3.0 * (67.0 * tx_period / 32.0) / SLOT_PHASES / SLOT_STEP_CYCLES;
    partner.rx_period_ns = rx_period;
    #(SLOT_STEP_CYCLES * rx_period);
    rx_period = nominal;
    partner.rx_period_ns = nominal;
    #20;

    partner.latency_done = 0;
    partner.latency_armed = 1;
    partner.latency_repeats = repeats;
    partner.latency_skip = skip;
    partner.refuse_requests[vc] = 1;
    send_in(vc, length);
    latency_round_vc = vc;
    latency_round_length = length;
    latency_round_repeats = repeats;
    latency_round_skip = skip;
    latency_round_first_word = packet_word(packet_codewords(source_queue[$]), 0);
    latency_round_open = 1;
    drain(6000.0, "replay_latency");
    phase = -1;
    if (!partner.latency_done) begin
      fail($sformatf("replay_latency: no replay of VC %0d measured", vc));
    end else begin
      phase = slot_phase(partner.mark_time);
      after = skip ? " after a skip column" : "";
      note($sformatf("replay_latency: VC %0d, %0d bytes, refusal in %0d symbols%0s, lane delays %0d %0d %0d %0d codewords, slot phase %0d, %0.2f ns from the refusal at the input pins to the replay at the output pins",
                     vc, length, repeats, after, latency_lane_delay[0], latency_lane_delay[1], latency_lane_delay[2],
                     latency_lane_delay[3], phase, partner.latency_ns));
      if (partner.latency_ns > latency_worst_ns) begin
        latency_worst_ns = partner.latency_ns;
      end
      if (partner.latency_copies != 1) begin
        fail($sformatf("replay_latency: VC %0d replayed %0d times for one refusal", vc, partner.latency_copies));
      end
    end
    latency_round_phase = phase;
    latency_round_open = 0;
  endtask

  // Skip sequences on single lanes delay them by whole codewords. The elastic buffers delete them, so the lanes
  // stay aligned and the deskew buffers take up the new skew. Lane 3 then leads the other three lanes, or lane 0
  // alone trails them, by the given codewords less the later clock phases of the lanes that trail, so that no
  // pair is skewed by more.
  task automatic set_lane_skew(input int codewords, input bit lane0_trails);
    int target[4];
    int base;
    int added;

    target = lane0_trails ? '{codewords, 0, 0, 0} : '{codewords, codewords, codewords, 0};
    base = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (latency_lane_delay[lane] - target[lane] > base) begin
        base = latency_lane_delay[lane] - target[lane];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      added = base + target[lane] - latency_lane_delay[lane];
      partner.delay_lane(lane, added);
      latency_lane_delay[lane] += added;
    end
    #200;
  endtask

  // replay latency, no contention
  task automatic run_replay_latency();
    int rounds;
    int uncovered;
    int phase;
    bit covered[SLOT_PHASES];
    int skews[3];

    apb_write(REG_ACK_TIMEOUT, 4096);
    partner.os_interval = 64;
    bring_up();

    for (int p = 0; p < SLOT_PHASES; p++) begin
      covered[p] = 0;
    end

    // without lane skew, at least LATENCY_ROUNDS_MIN rounds, and on until refusals have met every phase of the slot
    rounds = 0;
    uncovered = SLOT_PHASES;
    while (rounds < LATENCY_ROUNDS_MAX && (rounds < LATENCY_ROUNDS_MIN || uncovered > 0)) begin
      latency_round(rounds, 0, phase);
      rounds++;
      if (phase >= 0 && !covered[phase]) begin
        covered[phase] = 1;
        uncovered--;
      end
    end
    for (int p = 0; p < SLOT_PHASES; p++) begin
      if (!covered[p]) begin
        fail($sformatf("replay_latency: no refusal met phase %0d of %0d of the transmit slot in %0d rounds", p,
                       SLOT_PHASES, rounds));
      end
    end

    // The Interface's eight codewords of skew in both shapes at every seed, and a smaller skew that the seed picks.
    // A refusal in eight symbols enters the top first on a leading lane, and one in a single symbol on lane 0.
    // Every other pair of rounds has a skip column just ahead of the refusal, which the trailing lanes delete.
    skews = '{SKEW_LIMIT_CODEWORDS, SKEW_LIMIT_CODEWORDS, 1 + (seed - 1) % (SKEW_LIMIT_CODEWORDS - 1)};
    foreach (skews[i]) begin
      set_lane_skew(skews[i], i == 2 ? seed % 2 == 0 : i == 1);
      for (int r = 0; r < SKEW_ROUNDS; r++) begin
        latency_round(rounds, r % 4 >= 2, phase);
        rounds++;
      end
    end
    set_lane_skew(0, 0);

    note($sformatf("replay_latency: %0d rounds", rounds));
    latency_rounds_done = 1;
    $display("FIGURE replay_latency_pin_ns %0.2f", latency_worst_ns);
    check_vc_state("replay_latency");
    check_error_flags(flag(FLAG_REWIND), "replay_latency");
  endtask

  // run settings
  task automatic configure();
    string period_text;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_period = 0.8888;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      core_period = period_text.atoreal();
    end
    random_state = seed * 32'h9E3779B1 + 32'h6A09E667;
    ppm = 0;
    if (test_name == "workload" || test_name == "crc_errors" || test_name == "resets") begin
      ppm = 100;
    end else if (test_name == "lock_skew" || test_name == "credit_block" || test_name == "resets_core") begin
      ppm = -100;
    end
    tx_period = 3.1029;
    rx_period = tx_period / (1.0 + ppm * 1.0e-6);
    pclk_period = 10.0;
    rx_phase[0] = 0.0;
    rx_phase[1] = 0.71;
    rx_phase[2] = 1.63;
    rx_phase[3] = 2.42;
  endtask

  // lane skew of up to eight codewords, set before the partner starts; none for the latency figure
  function automatic void prepare_partner();
    partner.skew_bits = '{0, 3 * 67 + 11, 5 * 67 + 50, 2 * 67 + 3};
    if (test_name == "lock_skew") begin
      partner.skew_bits = '{0, 8 * 67 - 8, 3 * 67 + 11, 5 * 67 + 50};
    end else if (test_name == "replay_latency") begin
      partner.skew_bits = '{0, 0, 0, 0};
    end else if (test_name == "workload") begin
      partner.skew_bits = '{67, 0, 4 * 67 + 21, 7 * 67 + 7};
    end
  endfunction

  initial begin
    configure();
    partner = new("link partner", seed);
    partner.rx_period_ns = rx_period;
    partner.tx_period_ns = tx_period;
    partner.errors_allowed = 1;
    for (int v = 0; v < VC_COUNT; v++) begin
      dut_stored[v] = 0;
      freed_out[v] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      vc_ready_history[i] = 8'hFF;
    end
    delivered_partner = 0;
    delivered_out = 0;
    lost_at_reset = 0;
    weighted_check = 0;
    weighted_run_vc = -1;
    weighted_run = 0;
    weighted_runs_checked = 0;
    weights = 32'h1111_1111;
    note($sformatf("run %s, seed %0d, core_clk %0.4f ns, rx_rclk %0.5f ns (%0d ppm), tx_clk %0.4f ns, pclk %0.1f ns",
                   test_name, seed, core_period, rx_period, ppm, tx_period, pclk_period));
    fork
      core_clock();
      rx_clocks();
      tx_clock();
      apb_clock();
    join_none
    prepare_partner();
    if (test_name != "apb") begin
      partner.start();
    end
    power_on();
    partner.errors_allowed = 0;
    case (test_name)
      "workload": run_workload();
      "lengths": run_lengths();
      "ordered_sequences": run_ordered_sequences();
      "idle_traffic": run_idle_traffic();
      "crc_errors": begin
        run_crc_errors();
        run_receive_errors();
      end
      "credit_block": begin
        run_credit_block();
        run_weight_limit();
        run_ack_rotation();
      end
      "lock_skew": run_lock_skew();
      "resets": run_resets();
      "resets_core": run_resets_core();
      "apb": run_apb();
      "replay_latency": begin
        run_replay_latency();
        run_link_request_tag();
      end
      "overflow": run_overflow();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  `include "bench_receive_errors.svh"
  `include "bench_arbitration.svh"

  task automatic finish_run();
    if (partner.unexpected_faults > 0) begin
      fail($sformatf("link partner reported %0d faults", partner.unexpected_faults));
    end
    note($sformatf("%0d packets to the partner, %0d packets at fab_out, %0d lost to core resets, %0d malformed at fab_in",
                   delivered_partner, delivered_out, lost_at_reset, source_malformed));
    note($sformatf("partner: %0d columns sent, %0d packets started, %0d received, %0d with a stale tag, %0d link-requests sent, %0d link-requests of the block judged, %0d lock losses, %0d alignments, %0d faults expected, running disparity spans %0d bits at most and reaches %0d from the start, %0d rotation turns checked",
                   partner.column_number, partner.packets_started, partner.packets_received, partner.stale_dropped,
                   partner.link_requests_sent, partner.requests_judged, partner.lock_losses, partner.alignments, partner.expected_faults,
                   partner.disparity_span_worst, partner.disparity_worst, partner.order_checked));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #150000;
    fail("watchdog: the run did not end within 150 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

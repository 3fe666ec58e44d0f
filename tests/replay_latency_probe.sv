module replay_latency_probe;

  import calmar_model::*;

  localparam int LIMIT_CYCLES = 14;
  localparam int SLOT_PHASES = 8;
  localparam int SKEW_CODEWORDS = 8;

  int cycle = 0;
  int refusal_cycle = -1;
  int refusal_lane;
  int refusal_side;
  int refusal_skew;
  int release_cycle = -1;
  int rewind_cycle = -1;
  int replay_cycle = -1;
  int replay_lane;
  logic [63:0] replay_word;
  int rounds = 0;
  int over = 0;
  int worst = 0;
  int worst_single = 0;
  int phase_worst[2][SLOT_PHASES];
  int failures = 0;

  // by side (0: the refusal's lane leads or no lane is skewed, 1: it trails) and skew in codewords
  int skew_worst[2][SKEW_CODEWORDS + 1];
  int skew_rounds[2][SKEW_CODEWORDS + 1];
  int skew_over[2][SKEW_CODEWORDS + 1];
  bit [SLOT_PHASES-1:0] skew_phases[2][SKEW_CODEWORDS + 1];

  initial begin
    for (int p = 0; p < SLOT_PHASES; p++) begin
      phase_worst[0][p] = -1;
      phase_worst[1][p] = -1;
    end
    for (int side = 0; side < 2; side++) begin
      for (int d = 0; d <= SKEW_CODEWORDS; d++) begin
        skew_worst[side][d] = -1;
        skew_rounds[side][d] = 0;
        skew_over[side][d] = 0;
        skew_phases[side][d] = '0;
      end
    end
  end

  function automatic bit refusal(logic [66:0] block, int vc);
    symbol_t symbol;

    symbol = symbol_fields(block[63:0]);
    return block[66] && (block[65:64] == TYPE_CONTROL) && (block[63:60] == KIND_SYMBOL) &&
           symbol_crc_good(block[63:0]) && (symbol.ack_kind == ACK_NOT_ACCEPTED) && (symbol.ack_vc == 3'(vc));
  endfunction

  // skew of the refusal's lane against the last lane when it leads, else against the first lane
  function automatic void skew_of(int lane, output int side, output int codewords);
    int latest;
    int earliest;
    int delay;

    latest = calmar_ll_tb.latency_lane_delay[0];
    earliest = latest;
    for (int i = 1; i < 4; i++) begin
      delay = calmar_ll_tb.latency_lane_delay[i];
      latest = delay > latest ? delay : latest;
      earliest = delay < earliest ? delay : earliest;
    end
    delay = calmar_ll_tb.latency_lane_delay[lane];
    side = (delay == latest && delay != earliest) ? 1 : 0;
    codewords = side ? delay - earliest : latest - delay;
  endfunction

  // At the core_clk edge each port holds what the register on its far side takes, the top's lane input register
  // for rxl_block and the lane's input register for txl_write and txl_block. The column release and the rewind
  // are read ahead of the destriper's column register and the replay queue's pointers.
  always @(posedge calmar_ll_tb.core_clk) begin
    logic [3:0][66:0] heads;
    logic [3:0] writes;
    logic [3:0][66:0] words;
    logic [3:0][66:0] column;

    cycle++;
    heads = {calmar_ll_tb.dut.u_lane3.rxl_block, calmar_ll_tb.dut.u_lane2.rxl_block,
             calmar_ll_tb.dut.u_lane1.rxl_block, calmar_ll_tb.dut.u_lane0.rxl_block};
    writes = {calmar_ll_tb.dut.u_lane3.txl_write, calmar_ll_tb.dut.u_lane2.txl_write,
              calmar_ll_tb.dut.u_lane1.txl_write, calmar_ll_tb.dut.u_lane0.txl_write};
    words = {calmar_ll_tb.dut.u_lane3.txl_block, calmar_ll_tb.dut.u_lane2.txl_block,
             calmar_ll_tb.dut.u_lane1.txl_block, calmar_ll_tb.dut.u_lane0.txl_block};
    column = calmar_ll_tb.dut.u_deskew_control.head_q;
    if (calmar_ll_tb.latency_round_open) begin
      if (refusal_cycle >= 0 && release_cycle < 0 && calmar_ll_tb.dut.u_deskew_control.release_column) begin
        for (int i = 0; i < 4; i++) begin
          if (refusal(column[i], calmar_ll_tb.latency_round_vc)) begin
            release_cycle = cycle;
          end
        end
      end
      if (refusal_cycle >= 0 && rewind_cycle < 0 && calmar_ll_tb.dut.u_replay_queue.rewind[calmar_ll_tb.latency_round_vc]) begin
        rewind_cycle = cycle;
      end
      for (int i = 0; i < 4; i++) begin
        if (refusal_cycle < 0 && refusal(heads[i], calmar_ll_tb.latency_round_vc)) begin
          refusal_cycle = cycle;
          refusal_lane = i;
          skew_of(i, refusal_side, refusal_skew);
        end
        if (refusal_cycle >= 0 && replay_cycle < 0 && writes[i] && (words[i][65:64] == TYPE_DATA)) begin
          replay_cycle = cycle;
          replay_lane = i;
          replay_word = words[i][63:0];
        end
      end
    end
  end

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %0.3f ns: replay latency probe: %s", $realtime, text);
  endfunction

  always @(negedge calmar_ll_tb.latency_round_open) begin
    int cycles;
    int kind;
    int phase;
    int side;
    int skew;
    string after;

    rounds++;
    kind = calmar_ll_tb.latency_round_repeats == 1;
    phase = calmar_ll_tb.latency_round_phase;
    side = refusal_side;
    skew = refusal_skew;
    after = calmar_ll_tb.latency_round_skip ? " after a skip column" : "";
    if (refusal_cycle < 0 || replay_cycle < 0 || release_cycle < 0 || rewind_cycle < 0) begin
      fail($sformatf("VC %0d, refusal at the top's lane input %0s, column release %0s, rewind %0s, replay into a transmit FIFO %0s",
                     calmar_ll_tb.latency_round_vc, refusal_cycle < 0 ? "not seen" : "seen",
                     release_cycle < 0 ? "not seen" : "seen", rewind_cycle < 0 ? "not seen" : "seen",
                     replay_cycle < 0 ? "not seen" : "seen"));
    end else if (skew > SKEW_CODEWORDS) begin
      fail($sformatf("lane skew of %0d codewords, more than %0d", skew, SKEW_CODEWORDS));
    end else begin
      cycles = replay_cycle - refusal_cycle;
      $display("%0.3f ns: replay latency probe: VC %0d, %0d bytes, refusal in %0d symbols%0s on lane %0d, which %0s by %0d codewords, slot phase %0d, column release %0d, rewind %0d and first replayed codeword into lane %0d's transmit FIFO %0d core cycles later",
               $realtime, calmar_ll_tb.latency_round_vc, calmar_ll_tb.latency_round_length,
               calmar_ll_tb.latency_round_repeats, after, refusal_lane, side ? "trails" : "leads", skew, phase,
               release_cycle - refusal_cycle, rewind_cycle - refusal_cycle, replay_lane, cycles);
      $display("FIGURE replay_latency_round %0s %0d phase %0d cycles %0d release %0d rewind %0d skip %0d",
               side ? "trail" : "lead", skew, phase, cycles, release_cycle - refusal_cycle,
               rewind_cycle - refusal_cycle, calmar_ll_tb.latency_round_skip);
      if (replay_lane != 0 || replay_word != calmar_ll_tb.latency_round_first_word) begin
        fail($sformatf("VC %0d, the first data codeword after the refusal is %h on lane %0d, %h on lane 0 expected",
                       calmar_ll_tb.latency_round_vc, replay_word, replay_lane,
                       calmar_ll_tb.latency_round_first_word));
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > LIMIT_CYCLES) begin
        over++;
        skew_over[side][skew]++;
      end
      if (kind == 1 && cycles > worst_single) begin
        worst_single = cycles;
      end
      if (phase >= 0 && skew == 0 && cycles > phase_worst[kind][phase]) begin
        phase_worst[kind][phase] = cycles;
      end
      if (cycles > skew_worst[side][skew]) begin
        skew_worst[side][skew] = cycles;
      end
      skew_rounds[side][skew]++;
      if (phase >= 0) begin
        skew_phases[side][skew][phase] = 1'b1;
      end
    end
    refusal_cycle = -1;
    release_cycle = -1;
    rewind_cycle = -1;
    replay_cycle = -1;
  end

  always @(posedge calmar_ll_tb.latency_rounds_done) begin
    string text;

    for (int kind = 0; kind < 2; kind++) begin
      text = "";
      for (int p = 0; p < SLOT_PHASES; p++) begin
        text = {text, phase_worst[kind][p] < 0 ? " -" : $sformatf(" %0d", phase_worst[kind][p])};
      end
      $display("%0.3f ns: replay latency probe: without lane skew, refusal in %0s, worst core cycles in slot phases 0 to %0d:%s",
               $realtime, kind ? "one symbol" : "eight symbols", SLOT_PHASES - 1, text);
    end
    for (int side = 0; side < 2; side++) begin
      for (int d = side; d <= SKEW_CODEWORDS; d++) begin
        if (skew_rounds[side][d] > 0) begin
          $display("%0.3f ns: replay latency probe: refusal's lane %0s by %0d codewords: %0d rounds, worst %0d core cycles, %0d over %0d, slot phases %b",
                   $realtime, side ? "trails" : "leads", d, skew_rounds[side][d], skew_worst[side][d],
                   skew_over[side][d], LIMIT_CYCLES, skew_phases[side][d]);
        end
      end
    end
    $display("%0.3f ns: replay latency probe: %0d rounds, worst %0d core cycles, %0d with the refusal in one symbol, %0d over %0d",
             $realtime, rounds, worst, worst_single, over, LIMIT_CYCLES);
    $display("FIGURE replay_latency_cycles %0d", worst);
    if (worst > LIMIT_CYCLES) begin
      $display("REPLAY LATENCY FAIL: %0d core cycles, limit %0d", worst, LIMIT_CYCLES);
    end else if (failures > 0 || rounds == 0) begin
      $display("REPLAY LATENCY FAIL: %0d probe failures in %0d rounds", failures, rounds);
    end else begin
      $display("REPLAY LATENCY PASS: %0d core cycles, limit %0d", worst, LIMIT_CYCLES);
    end
  end

endmodule

bind calmar_ll_tb replay_latency_probe u_replay_latency_probe ();

  // start delimiters of the block in line order, from the partner's symbol log
  function automatic void line_starts(inout int scan, ref int start_vcs[$], ref real start_times[$]);
    while (scan < partner.symbol_log.size()) begin
      if (partner.symbol_log[scan].sop) begin
        start_vcs.push_back(partner.symbol_log[scan].sop_vc);
        start_times.push_back(partner.symbol_log_times[scan]);
      end
      scan++;
    end
  endfunction

  // VC alone_vc at a weight of 0 or 1 and every other VC at 15. The partner holds back the credit of every
  // other VC, so each sends the six 276-byte packets that its credit allows, and alone_vc is then the only
  // eligible VC. Once alone_vc has sent two packets alone, the partner returns the credit of one other VC,
  // which has a seventh packet stored. A credit count returned at t has reached the arbiter by
  // t + RECEIVE_LATENCY_MAX_NS, and from then on alone_vc may start at most one more packet before that VC.
  task automatic weight_limit_case(input int alone_vc, input int weight, input int first_released,
                                   input int second_released);
    logic [31:0] setting;
    int released[2];
    int start_vcs[$];
    real start_times[$];
    int scan;
    int sent[8];
    int others_due;
    int alone_run;
    int run_before;
    int late;
    int before_release;
    int other_start;
    real released_at;
    real start;
    string what;

    what = $sformatf("credit_block, weight limit: VC %0d at weight %0d", alone_vc, weight);
    setting = 32'hFFFF_FFFF;
    setting[4 * alone_vc +: 4] = 4'(weight);
    apb_write(REG_VC_WEIGHT, setting);
    for (int v = 0; v < VC_COUNT; v++) begin
      sent[v] = 0;
      if (v != alone_vc) begin
        partner.hold(v, 1);
      end
    end
    partner.symbol_log.delete();
    partner.symbol_log_times.delete();
    partner.symbol_log_on = 1;
    scan = 0;
    for (int i = 0; i < 7; i++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (v != alone_vc) begin
          send_in(v, MAX_BYTES);
        end
      end
    end
    for (int i = 0; i < 40; i++) begin
      send_in(alone_vc, MAX_BYTES);
    end

    released[0] = first_released;
    released[1] = second_released;
    others_due = 6 * (VC_COUNT - 1);
    alone_run = 0;
    start = $realtime;
    for (int k = 0; k < 2; k++) begin
      // alone_vc has sent two packets since every other VC ran out of credit or packets
      while ($realtime - start < 12000.0) begin
        line_starts(scan, start_vcs, start_times);
        for (int i = start_vcs.size() - 1; i >= 0 && start_vcs[i] == alone_vc; i--) begin
          alone_run = start_vcs.size() - i;
        end
        if (start_vcs.size() > 0 && start_vcs[$] != alone_vc) begin
          alone_run = 0;
        end
        others_due = 6 * (VC_COUNT - 1) + k;
        for (int i = 0; i < VC_COUNT; i++) begin
          sent[i] = 0;
        end
        foreach (start_vcs[i]) begin
          sent[start_vcs[i]]++;
        end
        if (start_vcs.size() - sent[alone_vc] >= others_due && alone_run >= 2) begin
          break;
        end
        #10;
      end
      if (start_vcs.size() - sent[alone_vc] < others_due || alone_run < 2) begin
        fail($sformatf("%s: %0d packets of other VCs and %0d of VC %0d alone on the line, %0d and 2 expected", what,
                       start_vcs.size() - sent[alone_vc], alone_run, alone_vc, others_due));
        break;
      end

      released_at = $realtime;
      before_release = start_vcs.size();
      run_before = alone_run;
      partner.hold(released[k], 0);
      other_start = -1;
      while (other_start < 0 && $realtime - released_at < 4000.0) begin
        #10;
        line_starts(scan, start_vcs, start_times);
        for (int i = before_release; i < start_vcs.size() && other_start < 0; i++) begin
          if (start_vcs[i] != alone_vc) begin
            other_start = i;
          end
        end
      end
      if (other_start < 0) begin
        fail($sformatf("%s: VC %0d sent nothing within 4000 ns of its credit", what, released[k]));
        break;
      end
      if (start_vcs[other_start] != released[k]) begin
        fail($sformatf("%s: VC %0d started a packet without credit", what, start_vcs[other_start]));
      end
      late = 0;
      for (int i = before_release; i < other_start; i++) begin
        if (start_times[i] > released_at + RECEIVE_LATENCY_MAX_NS) begin
          late++;
        end
      end
      note($sformatf("%s: %0d packets of VC %0d in a row, %0d of them after VC %0d's credit returned at %0.1f ns, %0d after %0.1f ns; VC %0d started at %0.1f ns",
                     what, run_before + other_start - before_release, alone_vc, other_start - before_release,
                     released[k], released_at, late, released_at + RECEIVE_LATENCY_MAX_NS, released[k],
                     start_times[other_start]));
      if (late > 1) begin
        fail($sformatf("%s: %0d packets of VC %0d after VC %0d had credit and a stored packet, at most 1 allowed", what,
                       late, alone_vc, released[k]));
      end
    end

    partner.symbol_log_on = 0;
    for (int v = 0; v < VC_COUNT; v++) begin
      partner.hold(v, 0);
    end
    drain(12000.0, what);
    check_vc_state(what);
    check_error_flags('0, what);
  endtask

  task automatic run_weight_limit();
    weight_limit_case(7, 1, 3, 5);
    weight_limit_case(2, 0, 6, 4);
    apb_write(REG_VC_WEIGHT, 32'h1111_1111);
  endtask

  // Every VC's acknowledgement within any 16 symbols in a row that carry one, and its credit count within any
  // 16 symbols, from the symbol log. Returns the longest stretch without each VC.
  function automatic void rotation_stretches(input bit acknowledgements, output int longest[8], output int count);
    int last[8];

    count = 0;
    for (int v = 0; v < VC_COUNT; v++) begin
      last[v] = -1;
      longest[v] = 0;
    end
    foreach (partner.symbol_log[i]) begin
      int vc;

      if (acknowledgements) begin
        if (partner.symbol_log[i].ack_kind == ACK_LINK_REQUEST || partner.symbol_log[i].ack_kind == ACK_NONE) begin
          continue;
        end
        vc = partner.symbol_log[i].ack_vc;
      end else begin
        vc = partner.symbol_log[i].credit_vc;
      end
      if (count - last[vc] - 1 > longest[vc]) begin
        longest[vc] = count - last[vc] - 1;
      end
      last[vc] = count;
      count++;
    end
    for (int v = 0; v < VC_COUNT; v++) begin
      if (count - last[v] - 1 > longest[v]) begin
        longest[v] = count - last[v] - 1;
      end
    end
  endfunction

  // packets of the given VCs not yet at the partner
  function automatic int owed_on(logic [7:0] mask);
    int count;

    count = source_queue.size() + source_active;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (mask[v]) begin
        count += expect_partner[v].size();
      end
    end
    return count;
  endfunction

  // ACK_TIMEOUT 256, 276-byte packets back to back on VCs 0 to 6, one control symbol a packet. The partner
  // never acknowledges VC 7, so its link-request takes about every fourth symbol, and it sends short packets
  // on every VC but quiet_vc, so some acknowledgement has always changed and quiet_vc's never does.
  task automatic run_ack_rotation();
    localparam int UNACKNOWLEDGED_VC = 7;
    localparam int QUIET_VC = 6;
    int ack_longest[8];
    int credit_longest[8];
    int ack_count;
    int credit_count;
    int requests;
    int waiting;
    string text;
    real start;
    string what;

    what = "credit_block, acknowledgement rotation";
    apb_write(REG_ACK_TIMEOUT, 256);
    partner.hold_acknowledgements(UNACKNOWLEDGED_VC, 1);
    partner.symbol_log.delete();
    partner.symbol_log_times.delete();
    partner.symbol_log_on = 1;
    send_in(UNACKNOWLEDGED_VC, MAX_BYTES);
    send_in(UNACKNOWLEDGED_VC, MAX_BYTES);
    for (int i = 0; i < 16; i++) begin
      for (int v = 0; v < UNACKNOWLEDGED_VC; v++) begin
        send_in(v, MAX_BYTES);
      end
    end
    start = $realtime;
    while (owed_on(8'h7F) > 2 && $realtime - start < 12000.0) begin
      waiting = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        waiting += partner.unsent(v);
      end
      if (waiting < 4) begin
        send_out(random_vc(8'hFF & ~(8'h01 << QUIET_VC)), random_range(1, 48));
      end
      #10;
    end
    partner.symbol_log_on = 0;

    requests = 0;
    foreach (partner.symbol_log[i]) begin
      if (partner.symbol_log[i].ack_kind == ACK_LINK_REQUEST) begin
        requests++;
      end
    end
    rotation_stretches(1, ack_longest, ack_count);
    rotation_stretches(0, credit_longest, credit_count);
    text = "";
    for (int v = 0; v < VC_COUNT; v++) begin
      text = {text, $sformatf(" %0d/%0d", ack_longest[v], credit_longest[v])};
    end
    note($sformatf("%s: %0d symbols, %0d link-requests; longest stretch without each VC's acknowledgement/credit count:%s",
                   what, credit_count, requests, text));
    if (requests < 8 || ack_count < 80) begin
      fail($sformatf("%s: %0d link-requests and %0d acknowledgements, at least 8 and 80 expected", what, requests,
                     ack_count));
    end
    for (int v = 0; v < VC_COUNT; v++) begin
      if (ack_longest[v] >= 16) begin
        fail($sformatf("%s: %0d symbols in a row that carry an acknowledgement, none of VC %0d", what, ack_longest[v],
                       v));
      end
      if (credit_longest[v] >= 16) begin
        fail($sformatf("%s: %0d symbols in a row, none with the credit count of VC %0d", what, credit_longest[v], v));
      end
    end

    // the released refusal rewinds VC 7, and its next packet goes under the new tag
    partner.hold_acknowledgements(UNACKNOWLEDGED_VC, 0);
    send_in(UNACKNOWLEDGED_VC, 16);
    drain(12000.0, what);
    apb_write(REG_ACK_TIMEOUT, 2048);
    check_vc_state(what);
    check_error_flags(flag(FLAG_REWIND), what);
    clear_errors();
  endtask

  // receive errors of one codeword, with ordered sequences far apart and the partner sending only control symbols
  task automatic run_receive_errors();
    logic [31:0] status[8];
    int vc;
    int words;
    int length;
    int lane;

    partner.os_interval = 400;
    partner.idle_percent = 0;
    drain(8000.0, "receive_errors, start");
    clear_errors();

    // a bad header on a control codeword of lane 3, type 00
    read_rx_vc_status(status);
    script_arm('{NO_FLIP, NO_FLIP, NO_FLIP, 8'd65}, 0, 0, 0);
    script_wait("bad header on an idle link");
    for (int i = 0; i < 4; i++) begin
      apb_expect(REG_LINK_STATUS, 32'h1FF, "receive_errors, alignment after one bad header");
      #100;
    end
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_BAD_CODEWORD) | flag(FLAG_REFUSAL_SENT), "receive_errors, flags after one bad header");
    apb_expect(REG_ERROR_COUNT, 32'h0, "receive_errors, count after one bad header");
    expect_link_wide_refusal(status, "receive_errors, one bad header");
    wait_partner_tags(status, 3000.0, "receive_errors, one bad header");

    // two symbols of one control column with sop flipped on
    clear_errors();
    read_rx_vc_status(status);
    script_arm('{NO_FLIP, 8'd59, 8'd59, NO_FLIP}, 0, 0, 0);
    script_wait("two symbols with sop flipped");
    #300;
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_CRC24) | flag(FLAG_REFUSAL_SENT), "receive_errors, flags after two bad sop bits");
    apb_expect(REG_ERROR_COUNT, 32'h0002_0000, "receive_errors, count after two bad sop bits");
    apb_expect(REG_LINK_STATUS, 32'h1FF, "receive_errors, alignment after two bad sop bits");
    expect_link_wide_refusal(status, "receive_errors, two bad sop bits");
    wait_partner_tags(status, 3000.0, "receive_errors, two bad sop bits");

    // a refusing VC whose tag the sender holds takes a packet started on lane 3 behind a symbol with sop flipped on
    vc = random_below(VC_COUNT);
    clear_errors();
    read_rx_vc_status(status);
    if (!status[vc][5] || status[vc][6] != partner.sender_tag[vc]) begin
      fail($sformatf("receive_errors: VC %0d is not refusing under the sender's tag before the packet: RX_VC_STATUS %h",
                     vc, status[vc]));
    end
    lane = random_below(3);
    script_arm('{lane == 0 ? 8'd59 : NO_FLIP, lane == 1 ? 8'd59 : NO_FLIP, lane == 2 ? 8'd59 : NO_FLIP, NO_FLIP}, 1, 0, 0);
    send_out(vc, random_range(1, MAX_BYTES));
    script_wait("start on lane 3 behind a symbol with sop flipped");
    drain(3000.0, "receive_errors, start behind a symbol with sop flipped");
    expect_rx_vc(vc, status[vc][4:0] + 5'd1, 0, status[vc][6], "receive_errors, start behind a symbol with sop flipped");
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_CRC24) | flag(FLAG_REFUSAL_SENT), "receive_errors, flags after a start behind a bad sop bit");
    apb_expect(REG_ERROR_COUNT, 32'h0001_0000, "receive_errors, count after a start behind a bad sop bit");

    // a start delimiter with a bad crc-24 but sop intact, then data with a bad crc-32 and a good end delimiter
    clear_errors();
    script_arm('{NO_FLIP, NO_FLIP, NO_FLIP, 8'(random_below(59))}, 1, 0, 0);
    partner.inject(vc, INJECT_DATA_BIT);
    send_out(vc, random_range(40, MAX_BYTES));
    script_wait("start delimiter with a bad crc-24");
    #400;
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_CRC24) | flag(FLAG_BAD_CODEWORD) | flag(FLAG_REFUSAL_SENT),
               "receive_errors, flags after a start delimiter with a bad crc-24");
    apb_expect(REG_ERROR_COUNT, 32'h0001_0000, "receive_errors, count after a start delimiter with a bad crc-24");
    drain(6000.0, "receive_errors, start delimiter with a bad crc-24");

    // an end delimiter with a bad crc-24 but eop intact, on lane 1 or 2: the packet is cut and sent again
    clear_errors();
    read_rx_vc_status(status);
    words = 4 * random_range(1, 3) + random_range(1, 2);
    length = 8 * words - 4 - random_below(8);
    script_arm('{NO_FLIP, words % 4 == 1 ? 8'd57 : NO_FLIP, words % 4 == 2 ? 8'd57 : NO_FLIP, NO_FLIP}, 0, 1, 0);
    send_out(vc, length);
    script_wait("end delimiter with a bad crc-24");
    drain(6000.0, "receive_errors, end delimiter with a bad crc-24");
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_CRC24) | flag(FLAG_REFUSAL_SENT), "receive_errors, flags after an end delimiter with a bad crc-24");
    apb_expect(REG_ERROR_COUNT, 32'h0001_0000, "receive_errors, count after an end delimiter with a bad crc-24");
    expect_rx_vc(vc, status[vc][4:0] + 5'd1, 0, !status[vc][6], "receive_errors, end delimiter with a bad crc-24");

    // two packets on a VC that is not refusing, the second ending on lane 1 or 2 with a bad header (11) on lane 3
    clear_errors();
    read_rx_vc_status(status);
    if (status[vc][5] || status[vc][6] != partner.sender_tag[vc]) begin
      fail($sformatf("receive_errors: VC %0d is refusing before two packets: RX_VC_STATUS %h", vc, status[vc]));
    end
    words = 4 * random_range(1, 3) + random_range(1, 2);
    script_arm('{NO_FLIP, NO_FLIP, NO_FLIP, 8'd64}, 0, 2, 1);
    send_out(vc, random_range(1, MAX_BYTES));
    send_out(vc, 8 * words - 4 - random_below(8));
    script_wait("bad header behind an end delimiter");
    #100;
    expect_rx_vc(vc, status[vc][4:0] + 5'd2, 1, !status[vc][6], "receive_errors, bad header behind an end delimiter");
    apb_expect(REG_LINK_STATUS, 32'h1FF, "receive_errors, alignment after a bad header behind an end delimiter");
    apb_expect(REG_ERROR_FLAGS, flag(FLAG_BAD_CODEWORD) | flag(FLAG_REFUSAL_SENT),
               "receive_errors, flags after a bad header behind an end delimiter");
    apb_expect(REG_ERROR_COUNT, 32'h0, "receive_errors, count after a bad header behind an end delimiter");
    drain(6000.0, "receive_errors, bad header behind an end delimiter");

    partner.os_interval = 32;
    partner.idle_percent = 50;
    drain(8000.0, "receive_errors");
    check_vc_state("receive_errors");
    check_error_flags(flag(FLAG_BAD_CODEWORD) | flag(FLAG_REFUSAL_SENT), "receive_errors");
  endtask

  // An ordered-sequence column goes ahead of a scripted column, so that the next marker is a whole interval away.
  // The packets that the script needs are queued after it is armed.
  task automatic script_arm(input logic [7:0] flips[4], input bit start, input int ends, input bit seed_after);
    partner.os_request = 1;
    #100;
    partner.script_flip = flips;
    partner.script_start = start;
    partner.script_ends = ends;
    partner.script_seed_after = seed_after;
    partner.script_armed = 1;
  endtask

  task automatic script_wait(input string what);
    real begun;

    begun = $realtime;
    while (partner.script_armed && $realtime - begun < 3000.0) begin
      #5;
    end
    if (partner.script_armed) begin
      partner.script_armed = 0;
      fail($sformatf("receive_errors: the partner formed no column for %s", what));
    end
    #100;
  endtask

  task automatic read_rx_vc_status(output logic [31:0] status[8]);
    for (int v = 0; v < VC_COUNT; v++) begin
      apb_read(REG_RX_VC_STATUS + 12'(4 * v), status[v]);
    end
  endtask

  task automatic expect_rx_vc(input int vc, input logic [4:0] expected, input bit refusing, input bit tag,
                              input string what);
    logic [31:0] data;

    apb_read(REG_RX_VC_STATUS + 12'(4 * vc), data);
    if (data[4:0] != expected || data[5] != refusing || data[6] != tag) begin
      fail($sformatf("%s: RX_VC_STATUS of VC %0d is %h: E %0d, refusing %0d, tag %0d; expected E %0d, refusing %0d, tag %0d",
                     what, vc, data, data[4:0], data[5], data[6], expected, refusing, tag));
    end
  endtask

  // an error of unknown VC refuses every VC not yet refusing and leaves the others as they were
  task automatic expect_link_wide_refusal(input logic [31:0] earlier[8], input string what);
    for (int v = 0; v < VC_COUNT; v++) begin
      expect_rx_vc(v, earlier[v][4:0], 1, earlier[v][5] ? earlier[v][6] : !earlier[v][6], what);
    end
  endtask

  // the partner takes the new tags from the block's refusals
  task automatic wait_partner_tags(input logic [31:0] earlier[8], input real limit_ns, input string what);
    real begun;
    bit waiting;

    begun = $realtime;
    do begin
      waiting = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (partner.sender_tag[v] != (earlier[v][5] ? earlier[v][6] : !earlier[v][6])) begin
          waiting = 1;
        end
      end
      if (waiting) begin
        #20;
      end
    end while (waiting && $realtime - begun < limit_ns);
    if (waiting) begin
      fail($sformatf("%s: the partner did not take the refusals' tags within %0.0f ns", what, limit_ns));
    end
  endtask

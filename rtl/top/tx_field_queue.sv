module tx_field_queue (
  input  logic            clk,
  input  logic            srst_n,

  input  logic [7:0][4:0] rx_expected,
  input  logic [7:0]      rx_refusing,
  input  logic [7:0]      rx_tag,
  input  logic [7:0][7:0] rx_freed,
  input  logic [7:0]      link_request,

  input  logic [2:0]      pop,
  output logic [2:0]      count,
  output logic [3:0]      entry_link_request,
  output logic [3:0][2:0] entry_ack_vc,
  output logic [3:0][2:0] entry_credit_vc,
  output logic            news,

  output logic [7:0][4:0] expected_q,
  output logic [7:0]      refusing_q,
  output logic [7:0]      tag_q,
  output logic [7:0][7:0] freed_q
);

  function automatic logic [3:0] first_after(input logic [7:0] vector, input logic [2:0] last);
    logic [7:0] upper;
    logic [3:0] result;
    upper = '0;
    for (int v = 0; v < 8; v++) begin
      upper[v] = vector[v] && (3'(v) > last);
    end
    result = '0;
    for (int v = 7; v >= 0; v--) begin
      if (vector[v]) begin
        result = {1'b1, 3'(v)};
      end
    end
    for (int v = 7; v >= 0; v--) begin
      if (upper[v]) begin
        result = {1'b1, 3'(v)};
      end
    end
    return result;
  endfunction

  logic [7:0] ack_changed_q;
  logic [7:0] credit_changed_q;
  logic [7:0] link_pending_q;
  logic [2:0] ack_last_q;
  logic [2:0] ack_rotation_q;
  logic [2:0] credit_last_q;
  logic [2:0] credit_rotation_q;
  logic       ack_odd_q;
  logic       credit_odd_q;

  logic [3:0] queue_link_request_q;
  logic [3:0][2:0] queue_ack_vc_q;
  logic [3:0][2:0] queue_credit_vc_q;
  logic [3:0] queue_news_q;
  logic [3:0] queue_ack_news_q;
  logic [3:0] queue_credit_news_q;
  logic [3:0] queue_ack_cleared_q;
  logic [3:0] queue_credit_cleared_q;
  logic [2:0] count_q;
  logic [2:0] ack_sent_last_q;
  logic [2:0] credit_sent_last_q;

  logic [7:0] ack_changed_now;
  logic [7:0] credit_changed_now;
  logic [3:0] link_first;
  logic [3:0] ack_first;
  logic [3:0] credit_first;
  logic [3:0] credit_urgent_first;
  logic [2:0] ack_next;
  logic [2:0] credit_next;
  logic [2:0] kept;
  logic       push;

  logic       pick_link_request;
  logic       pick_ack_changed;
  logic       pick_credit_changed;
  logic [2:0] pick_ack_vc;
  logic [2:0] pick_credit_vc;
  logic [7:0] ack_sent;
  logic [7:0] credit_sent;

  logic [7:0] credit_unsent_q;
  logic [7:0] credit_urgent_q;
  logic [7:0] credit_popped;
  logic [7:0] credit_rising;

  logic       refresh;
  logic [7:0] ack_restore;
  logic [7:0] credit_restore;
  logic [7:0] link_restore;
  logic [2:0] ack_rotated;
  logic [2:0] credit_rotated;
  logic       ack_discarded_odd;
  logic [2:0] ack_sent_last;
  logic [2:0] credit_sent_last;

  // receiver state, registered on entry
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      refusing_q <= '0;
      tag_q <= '0;
      for (int v = 0; v < 8; v++) begin
        expected_q[v] <= '0;
        freed_q[v] <= '0;
      end
    end else begin
      refusing_q <= rx_refusing;
      tag_q <= rx_tag;
      for (int v = 0; v < 8; v++) begin
        expected_q[v] <= rx_expected[v];
        freed_q[v] <= rx_freed[v];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      ack_changed_now[v] = (rx_expected[v] != expected_q[v]) || (rx_refusing[v] != refusing_q[v]) || (rx_tag[v] != tag_q[v]);
      credit_changed_now[v] = rx_freed[v] != freed_q[v];
    end
  end

  // fields of the next symbol
  assign kept = count_q - pop;
  assign push = (kept != 3'd4) && !refresh;

  assign link_first = first_after(link_pending_q, 3'd7);
  assign ack_first = first_after(ack_changed_q, ack_last_q);
  assign credit_first = first_after(credit_changed_q, credit_last_q);
  assign credit_urgent_first = first_after(credit_changed_q & credit_urgent_q, credit_last_q);
  assign ack_next = ack_rotation_q + 3'd1;
  assign credit_next = credit_rotation_q + 3'd1;

  assign pick_link_request = link_first[3];
  // link-requests count in the credit parity only
  assign pick_ack_changed = !ack_odd_q && ack_first[3];
  assign pick_credit_changed = !credit_odd_q && credit_first[3];

  always_comb begin
    if (pick_link_request) begin
      pick_ack_vc = link_first[2:0];
    end else if (pick_ack_changed) begin
      pick_ack_vc = ack_first[2:0];
    end else begin
      pick_ack_vc = ack_next;
    end

    if (pick_credit_changed && credit_urgent_first[3]) begin
      pick_credit_vc = credit_urgent_first[2:0];
    end else if (pick_credit_changed) begin
      pick_credit_vc = credit_first[2:0];
    end else begin
      pick_credit_vc = credit_next;
    end
  end

  always_comb begin
    ack_sent = '0;
    credit_sent = '0;
    if (push) begin
      ack_sent[pick_ack_vc] = !pick_link_request;
      credit_sent[pick_credit_vc] = 1'b1;
    end
  end

  // A state change that no flag holds yet discards the unsent picks and takes
  // back their effect, so that the next even symbol reports it. Otherwise a
  // change would wait behind up to four picks made before it.
  assign refresh = |((ack_changed_now & ~ack_changed_q) | (credit_changed_now & ~credit_changed_q) | credit_rising
                     | (link_request & ~link_pending_q));

  always_comb begin
    ack_restore = '0;
    credit_restore = '0;
    link_restore = '0;
    ack_rotated = '0;
    credit_rotated = '0;
    ack_discarded_odd = 1'b0;
    ack_sent_last = ack_sent_last_q;
    credit_sent_last = credit_sent_last_q;
    for (int e = 0; e < 4; e++) begin
      if (3'(e) < pop) begin
        if (queue_ack_news_q[e]) begin
          ack_sent_last = queue_ack_vc_q[e];
        end
        if (queue_credit_news_q[e]) begin
          credit_sent_last = queue_credit_vc_q[e];
        end
      end else if (3'(e) < count_q) begin
        if (queue_link_request_q[e]) begin
          link_restore[queue_ack_vc_q[e]] = 1'b1;
        end else begin
          ack_discarded_odd = !ack_discarded_odd;
        end
        if (!queue_link_request_q[e] && !queue_ack_news_q[e]) begin
          ack_rotated = ack_rotated + 3'd1;
        end
        if (queue_ack_cleared_q[e]) begin
          ack_restore[queue_ack_vc_q[e]] = 1'b1;
        end
        if (!queue_credit_news_q[e]) begin
          credit_rotated = credit_rotated + 3'd1;
        end
        if (queue_credit_cleared_q[e]) begin
          credit_restore[queue_credit_vc_q[e]] = 1'b1;
        end
      end
    end
  end

  // One symbol a packet leaves too few changed turns to go round every VC
  // in time, so a VC whose count has changed twice since it was last sent
  // goes ahead of the others on even symbols. Such a VC is the one being
  // drained, and its partner can be waiting for the credit.
  always_comb begin
    credit_popped = '0;
    for (int e = 0; e < 4; e++) begin
      if (3'(e) < pop) begin
        credit_popped[queue_credit_vc_q[e]] = 1'b1;
      end
    end
  end

  assign credit_rising = credit_changed_now & credit_unsent_q & ~credit_urgent_q & ~credit_popped;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      credit_unsent_q <= '0;
      credit_urgent_q <= '0;
    end else begin
      credit_unsent_q <= (credit_unsent_q & ~credit_popped) | credit_changed_now;
      credit_urgent_q <= (credit_urgent_q & ~credit_popped) | credit_rising;
    end
  end

  // change flags and pointers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ack_changed_q <= '0;
      credit_changed_q <= '0;
      link_pending_q <= '0;
      ack_last_q <= 3'd7;
      ack_rotation_q <= 3'd7;
      credit_last_q <= 3'd7;
      credit_rotation_q <= 3'd7;
      ack_odd_q <= 1'b0;
      credit_odd_q <= 1'b0;
      ack_sent_last_q <= 3'd7;
      credit_sent_last_q <= 3'd7;
    end else if (refresh) begin
      ack_changed_q <= ack_changed_q | ack_restore | ack_changed_now;
      credit_changed_q <= credit_changed_q | credit_restore | credit_changed_now;
      link_pending_q <= link_pending_q | link_restore | link_request;
      ack_odd_q <= ack_odd_q ^ ack_discarded_odd;
      credit_odd_q <= credit_odd_q ^ kept[0];
      ack_last_q <= ack_sent_last;
      credit_last_q <= credit_sent_last;
      ack_rotation_q <= ack_rotation_q - ack_rotated;
      credit_rotation_q <= credit_rotation_q - credit_rotated;
      ack_sent_last_q <= ack_sent_last;
      credit_sent_last_q <= credit_sent_last;
    end else begin
      ack_changed_q <= (ack_changed_q & ~ack_sent) | ack_changed_now;
      credit_changed_q <= (credit_changed_q & ~credit_sent) | credit_changed_now;
      ack_sent_last_q <= ack_sent_last;
      credit_sent_last_q <= credit_sent_last;

      if (push && pick_link_request) begin
        link_pending_q <= (link_pending_q & ~(8'd1 << link_first[2:0])) | link_request;
      end else begin
        link_pending_q <= link_pending_q | link_request;
      end

      if (push) begin
        credit_odd_q <= !credit_odd_q;
        if (!pick_link_request) begin
          ack_odd_q <= !ack_odd_q;
          if (pick_ack_changed) begin
            ack_last_q <= ack_first[2:0];
          end else begin
            ack_rotation_q <= ack_next;
          end
        end
        if (pick_credit_changed) begin
          credit_last_q <= pick_credit_vc;
        end else begin
          credit_rotation_q <= credit_next;
        end
      end
    end
  end

  // queue of picked fields, oldest first
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count_q <= '0;
      queue_link_request_q <= '0;
      queue_news_q <= '0;
      queue_ack_news_q <= '0;
      queue_credit_news_q <= '0;
      queue_ack_cleared_q <= '0;
      queue_credit_cleared_q <= '0;
      for (int e = 0; e < 4; e++) begin
        queue_ack_vc_q[e] <= '0;
        queue_credit_vc_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (3'(e) < kept) begin
          queue_link_request_q[e] <= queue_link_request_q[2'(3'(e) + pop)];
          queue_news_q[e] <= queue_news_q[2'(3'(e) + pop)];
          queue_ack_news_q[e] <= queue_ack_news_q[2'(3'(e) + pop)];
          queue_credit_news_q[e] <= queue_credit_news_q[2'(3'(e) + pop)];
          queue_ack_cleared_q[e] <= queue_ack_cleared_q[2'(3'(e) + pop)];
          queue_credit_cleared_q[e] <= queue_credit_cleared_q[2'(3'(e) + pop)];
          queue_ack_vc_q[e] <= queue_ack_vc_q[2'(3'(e) + pop)];
          queue_credit_vc_q[e] <= queue_credit_vc_q[2'(3'(e) + pop)];
        end else if (3'(e) == kept) begin
          queue_link_request_q[e] <= pick_link_request;
          queue_news_q[e] <= pick_link_request || pick_ack_changed || pick_credit_changed;
          queue_ack_news_q[e] <= !pick_link_request && pick_ack_changed;
          queue_credit_news_q[e] <= pick_credit_changed;
          queue_ack_cleared_q[e] <= !pick_link_request && ack_changed_q[pick_ack_vc];
          queue_credit_cleared_q[e] <= credit_changed_q[pick_credit_vc];
          queue_ack_vc_q[e] <= pick_ack_vc;
          queue_credit_vc_q[e] <= pick_credit_vc;
        end
      end
      count_q <= refresh ? 3'd0 : kept + 3'(push);
    end
  end

  assign count = count_q;
  assign entry_link_request = queue_link_request_q;
  assign entry_ack_vc = queue_ack_vc_q;
  assign entry_credit_vc = queue_credit_vc_q;
  assign news = (|(queue_news_q & ((4'd1 << count_q) - 4'd1))) || (|ack_changed_q) || (|credit_changed_q) || (|link_pending_q);

endmodule

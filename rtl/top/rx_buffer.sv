module rx_buffer
  import calmar_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [127:0]         beat_data,
  input  logic [2:0]           packet_vc,
  input  logic                 commit_valid,
  input  logic                 commit_accept,
  input  logic [8:0]           commit_length,
  output logic                 no_room,
  output logic                 full,
  output logic                 link_ready,

  output logic                 fab_out_valid,
  input  logic                 fab_out_ready,
  output logic [127:0]         fab_out_data,
  output logic [2:0]           fab_out_vc,
  output logic                 fab_out_sop,
  output logic                 fab_out_eop,
  output logic [3:0]           fab_out_empty,
  input  logic [7:0]           fab_out_vc_ready,

  output logic [7:0][7:0]      rx_freed
);

  localparam int STAGING_BEATS = 4;
  localparam int SKID_BEATS = 3;

  // positions count modulo 256 over a ring of 128 per VC
  logic [7:0][7:0] tail_q;
  logic [7:0][7:0] published_q;
  logic [7:0][7:0] head_q;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [127:0]     bank_write_data;
  logic [3:0][127:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // link write of the current packet
  logic [2:0] write_vc_q;
  logic [7:0] write_header_q;
  logic [7:0] write_position_q;
  logic [7:0] write_left_q;
  logic       no_room_q;

  logic [2:0] beat_vc;
  logic [7:0] beat_position;
  logic [7:0] beat_header;
  logic [7:0] beat_room;
  logic       beat_fits;
  logic       push_beat;
  logic       push_header;

  // Free positions behind each VC's tail, counted a cycle ahead from the
  // tail's next value so that a packet can start right after a commit. The
  // freed pointer only grows, so the count is never too large.
  logic [7:0][7:0] tail_next;
  logic [7:0][7:0] room_q;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      tail_next[v] = (push_header && (write_vc_q == 3'(v))) ? write_position_q : tail_q[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      room_q <= '0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        room_q[v] <= 8'(RX_VC_BEATS) - (tail_next[v] - rx_freed[v]);
      end
    end
  end

  assign beat_vc = beat_first ? packet_vc : write_vc_q;
  assign beat_header = beat_first ? tail_q[packet_vc] : write_header_q;
  assign beat_position = beat_first ? tail_q[packet_vc] + 8'd1 : write_position_q;
  assign beat_room = room_q[packet_vc];
  assign beat_fits = beat_first ? (beat_room >= 8'd2) : (!no_room_q && (write_left_q != 8'd0));
  assign push_beat = beat_valid && beat_fits && !full;
  assign push_header = commit_valid && commit_accept;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_vc_q <= '0;
      write_header_q <= '0;
      write_position_q <= '0;
      write_left_q <= '0;
      no_room_q <= 1'b0;
      tail_q <= '0;
    end else begin
      if (beat_valid) begin
        write_vc_q <= beat_vc;
        write_header_q <= beat_header;
        write_position_q <= beat_position + 8'd1;
        write_left_q <= beat_first ? beat_room - 8'd2 : write_left_q - 8'd1;
        no_room_q <= !push_beat;
      end
      tail_q <= tail_next;
    end
  end

  assign no_room = no_room_q;

  // staging buffer, in order, so a header is written after its data
  logic [STAGING_BEATS-1:0][1:0]   stage_bank_q;
  logic [STAGING_BEATS-1:0][7:0]   stage_address_q;
  logic [STAGING_BEATS-1:0][127:0] stage_data_q;
  logic [STAGING_BEATS-1:0]        stage_header_q;
  logic [STAGING_BEATS-1:0][2:0]   stage_vc_q;
  logic [STAGING_BEATS-1:0][7:0]   stage_end_q;
  logic [1:0]                      stage_read_q;
  logic [1:0]                      stage_write_q;
  logic [2:0]                      stage_count_q;

  logic       stage_push;
  logic       stage_pop;
  logic [1:0] stage_push_bank;
  logic [7:0] stage_push_address;
  logic [127:0] stage_push_data;
  logic [3:0] bank_busy;

  assign stage_push = push_beat || push_header;
  assign stage_push_bank = push_header ? write_header_q[1:0] : beat_position[1:0];
  assign stage_push_address = push_header ? {write_vc_q, write_header_q[6:2]} : {beat_vc, beat_position[6:2]};
  assign stage_push_data = push_header ? {116'h0, write_vc_q, commit_length} : beat_data;
  assign stage_pop = (stage_count_q != 3'd0) && !bank_busy[stage_bank_q[stage_read_q]];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage_read_q <= '0;
      stage_write_q <= '0;
      stage_count_q <= '0;
      stage_header_q <= '0;
      published_q <= '0;
    end else begin
      if (stage_push) begin
        stage_write_q <= stage_write_q + 2'd1;
        stage_header_q[stage_write_q] <= push_header;
      end
      if (stage_pop) begin
        stage_read_q <= stage_read_q + 2'd1;
        if (stage_header_q[stage_read_q]) begin
          published_q[stage_vc_q[stage_read_q]] <= stage_end_q[stage_read_q];
        end
      end
      stage_count_q <= stage_count_q + {2'b00, stage_push} - {2'b00, stage_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_bank_q[stage_write_q] <= stage_push_bank;
      stage_address_q[stage_write_q] <= stage_push_address;
      stage_data_q[stage_write_q] <= stage_push_data;
      stage_vc_q[stage_write_q] <= write_vc_q;
      stage_end_q[stage_write_q] <= write_position_q;
    end
  end

  assign full = stage_count_q == 3'(STAGING_BEATS);
  assign link_ready = stage_count_q <= 3'd1;

  // fab_out_vc_ready port register
  logic [7:0] vc_ready_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      vc_ready_q <= '0;
    end else begin
      vc_ready_q <= fab_out_vc_ready;
    end
  end

  // next packet: round robin over VCs with a complete packet, header fetched ahead
  localparam logic [1:0] CANDIDATE_IDLE = 2'd0;
  localparam logic [1:0] CANDIDATE_FETCH = 2'd1;
  localparam logic [1:0] CANDIDATE_WAIT = 2'd2;
  localparam logic [1:0] CANDIDATE_READY = 2'd3;

  logic [1:0] candidate_state_q;
  logic [2:0] candidate_vc_q;
  logic [7:0] candidate_position_q;
  logic [6:0] candidate_data_q;
  logic [8:0] candidate_length_q;
  logic [2:0] last_vc_q;

  logic [7:0] eligible;
  logic [7:0] complete_q;
  logic       started_q;
  logic       pick;
  logic [2:0] pick_vc;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      eligible[v] = complete_q[v] && vc_ready_q[v];
    end
    pick = 1'b0;
    pick_vc = '0;
    for (int k = VC_COUNT; k >= 1; k--) begin
      logic [2:0] v;
      v = last_vc_q + 3'(k);
      if (eligible[v]) begin
        pick = 1'b1;
        pick_vc = v;
      end
    end
  end

  // packet being read
  logic [4:0] active_left_q;
  logic [2:0] active_vc_q;
  logic [6:0] active_position_q;
  logic [4:0] active_beats_q;
  logic [3:0] active_empty_q;
  logic [2:0] flight_q;

  logic       path_idle;
  logic       start;
  logic       drop;
  logic       header_read;
  logic       active_read;
  logic       active_reading;
  logic       data_possible;
  logic       data_read;
  logic [6:0] data_position;
  logic [2:0] data_vc;
  logic       data_sop;
  logic       data_eop;
  logic [3:0] data_empty;
  logic [4:0] candidate_beats;
  logic [3:0] candidate_empty;

  assign candidate_beats = 5'((candidate_length_q + 9'd15) >> 4);
  assign candidate_empty = 4'd0 - candidate_length_q[3:0];

  // A packet starts only with the output path empty, so that its sop beat goes
  // straight from the bank to the port register, three cycles after vc_ready,
  // unless fab_out_ready holds it back. A beat at the port always moves.
  assign path_idle = (active_left_q == 5'd0) && ((flight_q == 3'd0) || ((flight_q == 3'd1) && fab_out_valid));
  assign start = (candidate_state_q == CANDIDATE_READY) && path_idle && vc_ready_q[candidate_vc_q];
  assign drop = (candidate_state_q == CANDIDATE_READY) && !vc_ready_q[candidate_vc_q];

  assign active_read = active_reading && ((flight_q - 3'(fab_out_valid)) < 3'(SKID_BEATS));
  assign data_read = start || active_read;
  // data read from the active packet, else from the candidate
  assign active_reading = active_left_q != 5'd0;
  assign data_possible = active_read || ((candidate_state_q == CANDIDATE_READY) && path_idle);
  assign data_position = active_reading ? active_position_q : candidate_data_q;
  assign data_vc = active_reading ? active_vc_q : candidate_vc_q;
  assign data_sop = start;
  assign data_eop = start ? (candidate_beats == 5'd1) : (active_left_q == 5'd1);
  assign data_empty = !data_eop ? 4'd0 : start ? candidate_empty : active_empty_q;

  // Writes and the header fetch keep off every bank that a data read may take
  // in this cycle, judged from registers only, to keep the bank pins shallow.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = (data_possible && (data_position[1:0] == 2'(b)))
                   || ((candidate_state_q == CANDIDATE_FETCH) && (candidate_position_q[1:0] == 2'(b)));
    end
  end

  assign header_read = (candidate_state_q == CANDIDATE_FETCH)
                     && !(data_possible && (data_position[1:0] == candidate_position_q[1:0]));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      candidate_state_q <= CANDIDATE_IDLE;
      candidate_vc_q <= '0;
      candidate_position_q <= '0;
      candidate_data_q <= '0;
      candidate_length_q <= '0;
      last_vc_q <= 3'd7;
      head_q <= '0;
    end else begin
      case (candidate_state_q)
        CANDIDATE_IDLE: begin
          if (pick && !started_q) begin
            candidate_state_q <= CANDIDATE_FETCH;
            candidate_vc_q <= pick_vc;
            candidate_position_q <= head_q[pick_vc];
          end
        end
        CANDIDATE_FETCH: begin
          candidate_data_q <= 7'(candidate_position_q + 8'd1);
          if (header_read) begin
            candidate_state_q <= CANDIDATE_WAIT;
          end
        end
        CANDIDATE_WAIT: begin
          candidate_state_q <= CANDIDATE_READY;
          candidate_length_q <= 9'(bank_read_data[candidate_position_q[1:0]]);
        end
        default: begin
          if (start || drop) begin
            candidate_state_q <= CANDIDATE_IDLE;
            last_vc_q <= candidate_vc_q;
          end
          if (start) begin
            head_q[candidate_vc_q] <= candidate_position_q + {3'b000, candidate_beats} + 8'd1;
          end
        end
      endcase
    end
  end

  // The complete flags are registered, so the VC that has just started looks
  // complete for one more cycle and no candidate is picked in that cycle.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      complete_q <= '0;
      started_q <= 1'b0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        complete_q[v] <= head_q[v] != published_q[v];
      end
      started_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      active_left_q <= '0;
      active_vc_q <= '0;
      active_position_q <= '0;
      active_beats_q <= '0;
      active_empty_q <= '0;
      flight_q <= '0;
    end else begin
      if (start) begin
        active_left_q <= candidate_beats - 5'd1;
        active_vc_q <= candidate_vc_q;
        active_position_q <= candidate_data_q + 7'd1;
        active_beats_q <= candidate_beats;
        active_empty_q <= candidate_empty;
      end else if (data_read) begin
        active_left_q <= active_left_q - 5'd1;
        active_position_q <= active_position_q + 7'd1;
      end
      flight_q <= flight_q + {2'b00, data_read} - {2'b00, fab_out_valid};
    end
  end

  // credit return as each packet's last beat leaves
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rx_freed <= '0;
    end else if (fab_out_valid && fab_out_eop) begin
      rx_freed[active_vc_q] <= rx_freed[active_vc_q] + {3'b000, active_beats_q} + 8'd1;
    end
  end

  // bank ports: reads first, then the oldest staged write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic write_here;
      write_here = stage_pop && (stage_bank_q[stage_read_q] == 2'(b));
      bank_enable[b] = (data_read && (data_position[1:0] == 2'(b)))
                     || (header_read && (candidate_position_q[1:0] == 2'(b)))
                     || write_here;
      bank_write[b] = write_here;
      if (data_possible && (data_position[1:0] == 2'(b))) begin
        bank_address[b] = {data_vc, data_position[6:2]};
      end else if ((candidate_state_q == CANDIDATE_FETCH) && (candidate_position_q[1:0] == 2'(b))) begin
        bank_address[b] = {candidate_vc_q, candidate_position_q[6:2]};
      end else begin
        bank_address[b] = stage_address_q[stage_read_q];
      end
    end
  end

  assign bank_write_data = stage_data_q[stage_read_q];

  // beat arriving from a bank
  logic       arrive_q;
  logic [1:0] arrive_bank_q;
  logic [2:0] arrive_vc_q;
  logic       arrive_sop_q;
  logic       arrive_eop_q;
  logic [3:0] arrive_empty_q;
  logic [127:0] arrive_data;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    if (data_read) begin
      arrive_bank_q <= data_position[1:0];
      arrive_vc_q <= data_vc;
      arrive_sop_q <= data_sop;
      arrive_eop_q <= data_eop;
      arrive_empty_q <= data_empty;
    end
  end

  assign arrive_data = bank_read_data[arrive_bank_q];

  // Skid buffer ahead of the port registers, for a ready latency of one.
  // fab_out_ready goes only into the valid register, so the queue learns of a
  // load from fab_out_valid a cycle later: the head is the entry after the
  // one at the port, and the count still holds the beat at the port.
  logic [SKID_BEATS-1:0][127:0] skid_data_q;
  logic [SKID_BEATS-1:0][8:0]   skid_tag_q;
  logic [1:0]                   skid_read_q;
  logic [1:0]                   skid_write_q;
  logic [1:0]                   skid_count_q;

  logic [1:0]   skid_head;
  logic         skid_held;
  logic         offer;
  logic [8:0]   arrive_tag;
  logic [127:0] offer_data;
  logic [8:0]   offer_tag;

  function automatic logic [1:0] skid_next(input logic [1:0] pointer);
    return (pointer == 2'(SKID_BEATS - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign skid_head = fab_out_valid ? skid_next(skid_read_q) : skid_read_q;
  assign skid_held = skid_count_q != 2'(fab_out_valid);
  assign offer = skid_held || arrive_q;
  assign arrive_tag = {arrive_vc_q, arrive_sop_q, arrive_eop_q, arrive_empty_q};
  assign offer_data = skid_held ? skid_data_q[skid_head] : arrive_data;
  assign offer_tag = skid_held ? skid_tag_q[skid_head] : arrive_tag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      skid_read_q <= '0;
      skid_write_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (fab_out_valid) begin
        skid_read_q <= skid_next(skid_read_q);
      end
      if (arrive_q) begin
        skid_write_q <= skid_next(skid_write_q);
      end
      skid_count_q <= skid_count_q + {1'b0, arrive_q} - {1'b0, fab_out_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_q) begin
      skid_data_q[skid_write_q] <= arrive_data;
      skid_tag_q[skid_write_q] <= arrive_tag;
    end
  end

  // fab_out port registers; the beat is loaded whether or not ready allows it
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fab_out_valid <= 1'b0;
      fab_out_data <= '0;
      fab_out_vc <= '0;
      fab_out_sop <= 1'b0;
      fab_out_eop <= 1'b0;
      fab_out_empty <= '0;
    end else begin
      fab_out_valid <= offer && fab_out_ready;
      if (offer) begin
        fab_out_data <= offer_data;
        {fab_out_vc, fab_out_sop, fab_out_eop, fab_out_empty} <= offer_tag;
      end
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

  // a staged write never finds the buffer full, and beats never outrun the skid buffer
  always_ff @(posedge clk) begin
    if ((assert_marker_q == 32'h5A3C_96E1) && srst_n) begin
      assert (!(push_beat && push_header));
      assert (!(push_header && full));
      for (int b = 0; b < 4; b++) begin
        assert (!(stage_pop && (stage_bank_q[stage_read_q] == 2'(b)) && data_read && (data_position[1:0] == 2'(b))));
      end
      assert (!(arrive_q && (skid_count_q - 2'(fab_out_valid) == 2'(SKID_BEATS))));
    end
  end
`endif

endmodule

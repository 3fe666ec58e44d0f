module deskew_buffer
  import calmar_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic        write_take,
  input  logic        pop,
  input  logic        realign,
  output logic        head_valid,
  output logic [65:0] head_data,
  output logic        head_marker
);

  localparam int DEPTH = BUFFER_BLOCKS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    write_marker;
  logic [DEPTH-1:0]        write_select_q;
  logic [DEPTH-1:0]        read_select_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic [66:0]             entries [DEPTH];
  logic [66:0]             selected;

  logic                    next_clk;
  logic                    next_valid_q;
  logic [66:0]             next_q;
  logic                    head_clk;
  logic                    head_valid_q;
  logic [65:0]             head_q;
  logic                    head_marker_q;
  logic                    seeking_q;

  logic                    seek;
  logic                    head_leaves;
  logic                    head_load;
  logic                    head_keep;
  logic                    next_load;
  logic                    found;

  // seed and status ordered sequences are the deskew markers
  assign write_marker = (write_data[65:64] == TYPE_CONTROL)
                     && ((write_data[63:60] == KIND_SEED) || (write_data[63:60] == KIND_STATUS));
  assign write_take = write_valid && (count_q != COUNT_BITS'(DEPTH));

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [66:0] entry_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_take && write_select_q[entry]),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {write_marker, write_data};
    end

    assign entries[entry] = entry_q;
  end

  // head control: a realign drops every head that is not a marker, and a
  // pop in the same cycle is ignored
  assign seek = realign || seeking_q;
  assign head_leaves = head_valid_q && (seek ? !head_marker_q : pop);
  assign head_load = next_valid_q && (!head_valid_q || head_leaves);
  assign head_keep = head_load && (!seek || next_q[66]);
  assign next_load = (count_q != '0) && (!next_valid_q || head_load);
  assign found = head_keep || (head_valid_q && !head_leaves);

  // the late head decision only selects a precomputed count
  assign count_up = count_q + 1'b1;
  assign count_down = count_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      count_q <= '0;
      next_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_marker_q <= 1'b0;
      seeking_q <= 1'b0;
    end else begin
      if (write_take) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end

      if (next_load) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end

      if (write_take && !next_load) begin
        count_q <= count_up;
      end else if (next_load && !write_take) begin
        count_q <= count_down;
      end

      if (next_load) begin
        next_valid_q <= 1'b1;
      end else if (head_load) begin
        next_valid_q <= 1'b0;
      end

      if (head_keep) begin
        head_valid_q <= 1'b1;
        head_marker_q <= next_q[66];
      end else if (head_load || head_leaves) begin
        head_valid_q <= 1'b0;
        head_marker_q <= 1'b0;
      end

      seeking_q <= seek && !found;
    end
  end

  // one-hot pointers keep the read mux a single and-or tree on core_clk
  always_comb begin
    selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected = selected | (entries[entry] & {67{read_select_q[entry]}});
    end
  end

  // the wide registers load through one clock gate each, so that the head
  // decision drives a single enable instead of 67 mux selects
  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .test_mode (test_mode),
    .gclk      (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= selected;
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_keep || !srst_n),
    .test_mode (test_mode),
    .gclk      (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!srst_n) begin
      head_q <= '0;
    end else begin
      head_q <= next_q[65:0];
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q;
  assign head_marker = head_marker_q;

endmodule

module elastic_buffer
  import calmar_pkg::*;
(
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_srst_n,
  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic        overflow,

  input  logic        read_clk,
  input  logic        read_srst_n,
  output logic        read_clear_n,
  output logic        read_valid,
  output logic [65:0] read_data,
  input  logic        read_take
);

  localparam int DEPTH = BUFFER_BLOCKS;
  localparam int WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  function automatic logic [WIDTH:0] distance(input logic [WIDTH-1:0] ahead, input logic [WIDTH-1:0] behind);
    logic [WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[WIDTH]) begin
      difference = difference + (WIDTH + 1)'(2 * DEPTH);
    end
    return difference;
  endfunction

  logic                    read_reset_seen_n;
  logic                    write_clear_q;
  logic                    write_reset_seen_n;
  logic                    read_clear_q;

  logic [WIDTH-1:0]        write_gray;
  logic [WIDTH-1:0]        write_index;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WIDTH-1:0]        read_gray_seen;
  logic [WIDTH-1:0]        read_index_seen;
  logic                    skip;
  logic                    full;
  logic                    write_accept;
  logic                    overflow_q;
  logic [65:0]             entries [DEPTH];

  logic [WIDTH-1:0]        read_gray;
  logic [DEPTH-1:0]        read_select_q;
  logic [65:0]             selected;
  logic [WIDTH-1:0]        write_gray_seen;
  logic                    empty;
  logic                    fetch;
  logic                    read_valid_q;
  logic                    read_data_clk;
  logic [65:0]             read_data_q;

  // resets: either side clears both pointers, and the read side leaves
  // reset only after the write side has
  synchronizer #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_srst_n),
    .q   (read_reset_seen_n)
  );

  always_ff @(posedge write_clk) begin
    write_clear_q <= write_srst_n && read_reset_seen_n;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk (read_clk),
    .d   (write_clear_q),
    .q   (write_reset_seen_n)
  );

  always_ff @(posedge read_clk) begin
    read_clear_q <= read_srst_n && write_reset_seen_n;
  end

  assign read_clear_n = read_clear_q;

  // write side
  gray_pointer #(
    .DEPTH (DEPTH)
  ) u_write_pointer (
    .clk     (write_clk),
    .srst_n  (write_clear_q),
    .advance (write_accept),
    .gray    (write_gray),
    .index   (write_index),
    .address (write_address)
  );

  synchronizer #(
    .WIDTH (WIDTH)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (WIDTH)
  ) u_read_pointer_decode (
    .gray   (read_gray_seen),
    .binary (read_index_seen)
  );

  // skip sequences dropped
  assign skip = (write_data[65:64] == TYPE_CONTROL) && (write_data[63:60] == KIND_SKIP);
  assign full = distance(write_index, read_index_seen) == (WIDTH + 1)'(DEPTH);
  assign write_accept = write_clear_q && write_valid && !skip && !full;

  always_ff @(posedge write_clk) begin
    if (!write_clear_q) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= write_valid && !skip && full;
    end
  end

  assign overflow = overflow_q;

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry_q;

    clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_accept && (write_address == ADDRESS_BITS'(entry))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[entry] = entry_q;
  end

  // read side
  gray_pointer #(
    .DEPTH (DEPTH)
  ) u_read_pointer (
    .clk     (read_clk),
    .srst_n  (read_clear_q),
    .advance (fetch),
    .gray    (read_gray),
    .index   (),
    .address ()
  );

  // one-hot read select
  always_ff @(posedge read_clk) begin
    if (!read_clear_q) begin
      read_select_q <= DEPTH'(1);
    end else if (fetch) begin
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  synchronizer #(
    .WIDTH (WIDTH)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign fetch = read_clear_q && !empty && (!read_valid_q || read_take);

  always_ff @(posedge read_clk) begin
    if (!read_clear_q) begin
      read_valid_q <= 1'b0;
    end else if (fetch) begin
      read_valid_q <= 1'b1;
    end else if (read_take) begin
      read_valid_q <= 1'b0;
    end
  end

  // read mux
  always_comb begin
    selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected = selected | (entries[entry] & {66{read_select_q[entry]}});
    end
  end

  clock_gate u_read_data_gate (
    .clk       (read_clk),
    .enable    (fetch),
    .test_mode (test_mode),
    .gclk      (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= selected;
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule

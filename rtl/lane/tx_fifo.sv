module tx_fifo
  import calmar_pkg::*;
(
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_srst_n,
  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic        ready,
  output logic        low,

  input  logic        read_clk,
  input  logic        read_srst_n,
  input  logic        read,
  output logic        read_hit,
  output logic [65:0] read_data,
  output logic [1:0]  avail,
  output logic        underflow
);

  localparam int DEPTH = TX_FIFO_BLOCKS;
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

  logic                    write_reset_seen_n;
  logic                    read_clear_q;
  logic                    read_reset_seen_n;
  logic                    write_clear_q;

  logic [WIDTH-1:0]        write_gray;
  logic [WIDTH-1:0]        write_index;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WIDTH-1:0]        read_gray_seen;
  logic [WIDTH-1:0]        read_index_decoded;
  logic [WIDTH-1:0]        read_index_seen_q;
  logic [WIDTH:0]          fill_seen;
  logic                    full;
  logic                    write_accept;
  logic                    ready_q;
  logic                    low_q;
  logic [65:0]             entries [DEPTH];

  logic [WIDTH-1:0]        read_gray;
  logic [WIDTH-1:0]        read_index;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        write_gray_seen;
  logic [WIDTH-1:0]        write_index_seen;
  logic [WIDTH:0]          held_seen;
  logic                    empty;
  logic                    fetch;
  logic                    read_hit_q;
  logic [65:0]             read_data_q;
  logic [1:0]              avail_q;
  logic                    underflow_q;

  // resets: either side clears both pointers, and the write side leaves
  // reset only after the read side has
  synchronizer #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk (read_clk),
    .d   (write_srst_n),
    .q   (write_reset_seen_n)
  );

  always_ff @(posedge read_clk) begin
    read_clear_q <= read_srst_n && write_reset_seen_n;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_clear_q),
    .q   (read_reset_seen_n)
  );

  always_ff @(posedge write_clk) begin
    write_clear_q <= write_srst_n && read_reset_seen_n;
  end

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
    .binary (read_index_decoded)
  );

  // registered decode
  always_ff @(posedge write_clk) begin
    if (!write_clear_q) begin
      read_index_seen_q <= WIDTH'(2 ** (WIDTH - 1) - DEPTH);
    end else begin
      read_index_seen_q <= read_index_decoded;
    end
  end

  assign fill_seen = distance(write_index, read_index_seen_q);
  assign full = fill_seen == (WIDTH + 1)'(DEPTH);
  assign write_accept = write_clear_q && write_valid && !full;

  // ready counts the write taken in this cycle, so that four free entries
  // cover the two registers on each side of the ready and write loop
  always_ff @(posedge write_clk) begin
    if (!write_clear_q) begin
      ready_q <= 1'b0;
      low_q <= 1'b1;
    end else begin
      ready_q <= (fill_seen + (WIDTH + 1)'(write_valid)) <= (WIDTH + 1)'(DEPTH - 4);
      low_q <= fill_seen <= (WIDTH + 1)'(1);
    end
  end

  assign ready = ready_q;
  assign low = low_q;

`ifndef SYNTHESIS  // judged once a reset has loaded the marker, never from an arbitrary start
  logic [31:0] assert_marker_q;
  always @(posedge write_clk) if (!write_clear_q) assert_marker_q <= 32'h5A3C_96E1;
  always @(posedge write_clk) if ((assert_marker_q == 32'h5A3C_96E1) && write_clear_q && write_valid)
    assert (!full) else $error("tx_fifo written while full");
`endif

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
    .index   (read_index),
    .address (read_address)
  );

  synchronizer #(
    .WIDTH (WIDTH)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  gray_to_binary #(
    .WIDTH (WIDTH)
  ) u_write_pointer_decode (
    .gray   (write_gray_seen),
    .binary (write_index_seen)
  );

  assign held_seen = distance(write_index_seen, read_index);
  assign empty = held_seen == '0;
  assign fetch = read_clear_q && read && !empty;

  // read status and underflow
  always_ff @(posedge read_clk) begin
    if (!read_clear_q) begin
      read_hit_q <= 1'b0;
      avail_q <= 2'd0;
      underflow_q <= 1'b0;
    end else begin
      read_hit_q <= fetch;
      avail_q <= (held_seen >= (WIDTH + 1)'(3)) ? 2'd3 : 2'(held_seen);
      underflow_q <= read && empty;
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      read_data_q <= entries[read_address];
    end
  end

  assign read_hit = read_hit_q;
  assign read_data = read_data_q;
  assign avail = avail_q;
  assign underflow = underflow_q;

endmodule

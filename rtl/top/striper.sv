module striper (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             test_mode,

  input  logic             column_valid,
  input  logic [3:0][66:0] column_block,
  output logic             column_ready,

  output logic [3:0][66:0] txl_block,
  output logic [3:0]       txl_write,
  input  logic [3:0]       txl_ready,
  input  logic [3:0]       txl_low,
  output logic [3:0]       lanes_low
);

  logic [3:0] ready_q;
  logic [3:0] low_q;

  // lane flow control, registered on entry
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= '0;
      low_q <= '0;
    end else begin
      ready_q <= txl_ready;
      low_q <= txl_low;
    end
  end

  assign column_ready = &ready_q;
  assign lanes_low = low_q;

  // whole column to all four lanes at once
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      txl_write <= '0;
    end else begin
      txl_write <= {4{column_valid && column_ready}};
    end
  end

  // the codewords count only with txl_write, so they load through a clock gate without a reset
  logic block_clk;

  clock_gate u_block_gate (
    .clk       (clk),
    .enable    (column_valid && column_ready),
    .test_mode (test_mode),
    .gclk      (block_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge block_clk) begin
      txl_block[lane] <= {1'b0, column_block[lane][65:0]};
    end
  end

endmodule

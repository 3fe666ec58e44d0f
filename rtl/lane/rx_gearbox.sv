module rx_gearbox (
  input  logic        clk,
  input  logic        srst_n,
  input  logic [31:0] word,
  input  logic        slip,
  output logic        block_valid,
  output logic [66:0] block
);

  logic [95:0]  history_q;
  logic [6:0]   fill_q;
  logic         slip_pending_q;
  logic [127:0] window;
  logic [6:0]   total;
  logic [6:0]   need;
  logic [6:0]   low;
  logic         emit;
  logic         block_valid_q;
  logic [66:0]  block_q;

  // oldest bits on top
  assign window = {history_q, word};

  // slip skips one bit
  assign total = fill_q + 7'd32;
  assign need = 7'd67 + {6'd0, slip_pending_q};
  assign emit = total >= need;
  assign low = total - need;

  always_ff @(posedge clk) begin
    history_q <= window[95:0];
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fill_q <= '0;
      slip_pending_q <= 1'b0;
      block_valid_q <= 1'b0;
    end else begin
      fill_q <= emit ? low : total;
      slip_pending_q <= slip || (slip_pending_q && !emit);
      block_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      block_q <= window[low +: 67];
    end
  end

  assign block_valid = block_valid_q;
  assign block = block_q;

endmodule

module tx_gearbox (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        run,
  output logic        request,
  input  logic        block_valid,
  input  logic [66:0] block,
  output logic [31:0] word
);

  logic [6:0]  lead_fill_q;
  logic        running_q;
  logic [6:0]  fill_q;
  logic [65:0] remainder_q;
  logic [97:0] joined;
  logic [31:0] word_next;
  logic [31:0] word_q;

  // the request schedule runs the fill count of the word stream three
  // cycles ahead, the latency of fetch, scramble and inversion
  assign request = run && (lead_fill_q < 7'd32);

  always_ff @(posedge clk) begin
    if (!srst_n || !run) begin
      lead_fill_q <= '0;
    end else if (request) begin
      lead_fill_q <= lead_fill_q + 7'd35;
    end else begin
      lead_fill_q <= lead_fill_q - 7'd32;
    end
  end

  // bit 66 of a codeword and bit 31 of a word go first
  assign joined = {remainder_q[30:0], block};

  always_comb begin
    if (block_valid) begin
      word_next = joined[fill_q + 7'd35 +: 32];
    end else if (running_q) begin
      word_next = remainder_q[fill_q - 7'd32 +: 32];
    end else begin
      word_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || !run) begin
      running_q <= 1'b0;
      fill_q <= '0;
      word_q <= '0;
    end else begin
      word_q <= word_next;

      if (block_valid) begin
        running_q <= 1'b1;
        fill_q <= fill_q + 7'd35;
      end else if (running_q) begin
        fill_q <= fill_q - 7'd32;
      end
    end
  end

  // the unused bits of a taken codeword are always its low ones
  always_ff @(posedge clk) begin
    if (block_valid) begin
      remainder_q <= block[65:0];
    end
  end

  assign word = word_q;

`ifndef SYNTHESIS
  // The check is judged once a reset has loaded the marker, never from an
  // arbitrary or all-ones start.
  logic [31:0] assert_marker_q;
  always @(posedge clk) begin
    if (!srst_n) begin
      assert_marker_q <= 32'h5A3C_96E1;
    end
  end

  always @(posedge clk) begin
    if ((assert_marker_q == 32'h5A3C_96E1) && srst_n && run && running_q) begin
      assert (block_valid == (fill_q < 7'd32))
        else $error("tx_gearbox codeword out of its slot");
    end
  end
`endif

endmodule

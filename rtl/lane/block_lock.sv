module block_lock (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       block_valid,
  input  logic [1:0] header,
  output logic       slip,
  output logic       locked,
  output logic       bad_header
);

  logic        good;
  logic        bad;
  logic        locked_q;
  logic [5:0]  good_count_q;
  logic [63:0] history_q;
  logic [4:0]  bad_count_q;
  logic        bad_header_q;
  logic        unlock;

  assign good = (header == 2'b01) || (header == 2'b10);
  assign bad = !good;

  // unlock on 16 bad in 64
  assign unlock = locked_q && bad && !history_q[63] && (bad_count_q == 5'd15);
  assign slip = block_valid && bad && (!locked_q || unlock);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      locked_q <= 1'b0;
      good_count_q <= '0;
      history_q <= '0;
      bad_count_q <= '0;
      bad_header_q <= 1'b0;
    end else begin
      bad_header_q <= block_valid && bad && locked_q;

      if (block_valid) begin
        if (!locked_q) begin
          // search
          if (bad) begin
            good_count_q <= '0;
          end else if (good_count_q == 6'd63) begin
            locked_q <= 1'b1;
            history_q <= '0;
            bad_count_q <= '0;
          end else begin
            good_count_q <= good_count_q + 1'b1;
          end
        end else if (unlock) begin
          locked_q <= 1'b0;
          good_count_q <= '0;
        end else begin
          // sliding window
          history_q <= {history_q[62:0], bad};
          bad_count_q <= bad_count_q + {4'd0, bad} - {4'd0, history_q[63]};
        end
      end
    end
  end

  assign locked = locked_q;
  assign bad_header = bad_header_q;

endmodule

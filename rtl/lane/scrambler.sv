module scrambler
  import calmar_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        run,
  input  logic [1:0]  lane_id,
  input  logic        fetch_valid,
  input  logic        fetch_local,
  input  logic [1:0]  fetch_kind,
  input  logic [65:0] fetch_data,
  output logic        coded_valid,
  output logic [66:0] coded
);

  logic [63:0] local_payload;
  logic        clear;
  logic [1:0]  block_type;
  logic [63:0] payload;
  logic [57:0] state_q;
  logic [57:0] state_next;
  logic [63:0] keystream;
  logic [63:0] mask;

  logic        scrambled_valid_q;
  logic [1:0]  scrambled_type_q;
  logic [63:0] scrambled_q;

  logic [6:0]  ones;
  logic [7:0]  weight;
  logic        invert;
  logic [7:0]  disparity_q;
  logic        coded_valid_q;
  logic [66:0] coded_q;

  // local codewords
  always_comb begin
    case (fetch_kind)
      OS_SEED:   local_payload = {KIND_SEED, 2'b00, state_q};
      OS_STATUS: local_payload = {KIND_STATUS, 2'b00, lane_id, 56'd0};
      OS_SKIP:   local_payload = {KIND_SKIP, 60'd0};
      default:   local_payload = {KIND_IDLE, 60'd0};
    endcase
  end

  // ordered sequences in clear
  assign clear = fetch_local && (fetch_kind != OS_IDLE);
  assign block_type = fetch_local ? TYPE_CONTROL : fetch_data[65:64];
  assign payload = fetch_local ? local_payload : fetch_data[63:0];

  scrambler_keystream u_keystream (
    .state      (state_q),
    .keystream  (keystream),
    .state_next (state_next)
  );

  assign mask = (block_type == TYPE_CONTROL) ? {4'd0, keystream[59:0]} : keystream;

  // every lane starts from one state and scrambles the same slots, so a
  // seed column carries the same state on all four lanes
  always_ff @(posedge clk) begin
    if (!srst_n || !run) begin
      state_q <= '1;
      scrambled_valid_q <= 1'b0;
    end else begin
      scrambled_valid_q <= fetch_valid;

      if (fetch_valid && !clear) begin
        state_q <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      scrambled_type_q <= block_type;
      scrambled_q <= clear ? payload : payload ^ mask;
    end
  end

  // inversion stage: the header is balanced, so a codeword weighs
  // 2 * ones - 65 including a clear inversion bit, and inverting negates it
  always_comb begin
    ones = '0;
    for (int i = 0; i < 64; i++) begin
      ones = ones + {6'd0, scrambled_q[i]};
    end
  end

  assign weight = {ones, 1'b0} - 8'd65;
  assign invert = weight[7] == disparity_q[7];

  always_ff @(posedge clk) begin
    if (!srst_n || !run) begin
      disparity_q <= '0;
      coded_valid_q <= 1'b0;
    end else begin
      coded_valid_q <= scrambled_valid_q;

      if (scrambled_valid_q) begin
        disparity_q <= invert ? disparity_q - weight : disparity_q + weight;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrambled_valid_q) begin
      coded_q <= {invert, scrambled_type_q, invert ? ~scrambled_q : scrambled_q};
    end
  end

  assign coded_valid = coded_valid_q;
  assign coded = coded_q;

endmodule

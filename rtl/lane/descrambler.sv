module descrambler
  import calmar_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        locked,
  input  logic        block_valid,
  input  logic [66:0] block,
  output logic        out_valid,
  output logic [65:0] out_data,
  output logic        seeded
);

  logic [63:0] payload;
  logic [1:0]  block_type;
  logic [3:0]  kind;
  logic        control;
  logic        seed;
  logic        clear;
  logic [57:0] state_q;
  logic [57:0] state_next;
  logic [63:0] keystream;
  logic [63:0] mask;
  logic        seeded_q;
  logic        out_valid_q;
  logic [65:0] out_data_q;

  // inversion
  assign payload = block[66] ? ~block[63:0] : block[63:0];
  assign block_type = block[65:64];

  // ordered sequences in clear
  assign kind = payload[63:60];
  assign control = block_type == TYPE_CONTROL;
  assign seed = control && (kind == KIND_SEED);
  assign clear = control && ((kind == KIND_SEED) || (kind == KIND_STATUS) || (kind == KIND_SKIP));

  scrambler_keystream u_keystream (
    .state      (state_q),
    .keystream  (keystream),
    .state_next (state_next)
  );

  // control kind stays clear
  assign mask = control ? {4'd0, keystream[59:0]} : keystream;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      if (seed) begin
        state_q <= payload[57:0];
      end else if (!clear) begin
        state_q <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      seeded_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= block_valid && (seeded_q || seed);

      if (!locked) begin
        seeded_q <= 1'b0;
      end else if (block_valid && seed) begin
        seeded_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      out_data_q <= {block_type, clear ? payload : payload ^ mask};
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign seeded = seeded_q;

endmodule

module ctl_crc24 (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        in_valid,
  input  logic [63:0] in_symbol,
  output logic        out_valid,
  output logic [63:0] out_symbol,
  output logic        out_good
);

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;
  localparam logic [23:0] INITIAL = 24'hB704CE;

  function automatic logic [23:0] crc_of(input logic [39:0] fields);
    logic [23:0] state;
    logic feedback;
    state = INITIAL;
    for (int i = 39; i >= 0; i--) begin
      feedback = state[23] ^ fields[i];
      state = {state[22:0], 1'b0} ^ (feedback ? POLYNOMIAL : 24'h0);
    end
    return state;
  endfunction

  logic [23:0] crc;

  assign crc = crc_of(in_symbol[63:24]);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_symbol <= {in_symbol[63:24], crc};
      out_good <= (in_symbol[23:0] == crc);
    end
  end

endmodule

module pkt_crc32 (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] crc_update(input logic [31:0] start, input logic [127:0] data);
    logic [31:0] state;
    logic feedback;
    state = start;
    for (int i = 127; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return state;
  endfunction

  logic [31:0] start;

  assign start = in_first ? 32'hFFFF_FFFF : crc;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (in_valid) begin
      crc <= crc_update(start, in_data);
    end
  end

endmodule

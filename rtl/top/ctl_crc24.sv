module ctl_crc24 (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        in_valid,
  input  logic [63:0] in_symbol,
  output logic        in_good,
  output logic        out_valid,
  output logic [63:0] out_symbol,
  output logic        out_good
);

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;
  localparam logic [23:0] INITIAL = 24'hB704CE;

  typedef logic [24*40-1:0] mask_t;

  // serial CRC of the 40 symbol bits, bit 39 first
  function automatic logic [23:0] serial_crc(input logic [39:0] fields, input logic [23:0] start);
    logic [23:0] state;
    logic feedback;
    state = start;
    for (int i = 39; i >= 0; i--) begin
      feedback = state[23] ^ fields[i];
      state = {state[22:0], 1'b0} ^ (feedback ? POLYNOMIAL : 24'h0);
    end
    return state;
  endfunction

  // linear in the fields, so each bit is a fixed parity plus the initial value's share
  function automatic mask_t field_masks();
    mask_t masks;
    logic [23:0] column;
    masks = '0;
    for (int i = 0; i < 40; i++) begin
      column = serial_crc(40'(1) << i, 24'h0);
      for (int j = 0; j < 24; j++) begin
        masks[j * 40 + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam mask_t MASKS = field_masks();
  localparam logic [23:0] OFFSET = serial_crc(40'h0, INITIAL);

  logic [23:0] crc;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      crc[j] = OFFSET[j] ^ (^(in_symbol[63:24] & MASKS[j * 40 +: 40]));
    end
  end

  assign in_good = in_symbol[23:0] == crc;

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
      out_good <= in_good;
    end
  end

endmodule

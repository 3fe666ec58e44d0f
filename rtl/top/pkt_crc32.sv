module pkt_crc32 (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic [31:0]  crc,
  output logic [31:0]  crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  typedef logic [32*160-1:0] mask_t;

  // serial update, bit 127 first, over the concatenation {state, data}
  function automatic logic [31:0] serial_update(input logic [159:0] state_and_data);
    logic [31:0] state;
    logic feedback;
    state = state_and_data[159:128];
    for (int i = 127; i >= 0; i--) begin
      feedback = state[31] ^ state_and_data[i];
      state = {state[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return state;
  endfunction

  // the update is linear, so each result bit is the parity of a fixed input mask
  function automatic mask_t update_masks();
    mask_t masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 160; i++) begin
      column = serial_update(160'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j * 160 + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam mask_t MASKS = update_masks();

  logic [31:0]  start;
  logic [159:0] state_and_data;
  logic [31:0]  next;

  assign start = in_first ? 32'hFFFF_FFFF : crc;
  assign state_and_data = {start, in_data};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(state_and_data & MASKS[j * 160 +: 160]);
    end
  end

  assign crc_next = next;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (in_valid) begin
      crc <= next;
    end
  end

endmodule

module scrambler_keystream (
  input  logic [57:0] state,
  output logic [63:0] keystream,
  output logic [57:0] state_next
);

  // sequence[m] is the bit shifted in m - 58 steps from now, so
  // sequence[57:0] is the present state and each step adds s[57] ^ s[38]
  logic [121:0] sequence_bits;

  always_comb begin
    for (int m = 0; m < 58; m++) begin
      sequence_bits[m] = state[57 - m];
    end
    for (int m = 58; m < 122; m++) begin
      sequence_bits[m] = sequence_bits[m - 58] ^ sequence_bits[m - 39];
    end
    for (int i = 0; i < 64; i++) begin
      keystream[63 - i] = sequence_bits[58 + i];
    end
    for (int j = 0; j < 58; j++) begin
      state_next[j] = sequence_bits[121 - j];
    end
  end

endmodule

module gray_to_binary #(
  parameter int WIDTH = 5
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    assign binary[bit_index] = ^gray[WIDTH-1:bit_index];
  end

endmodule

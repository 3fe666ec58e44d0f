module gray_pointer #(
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          srst_n,
  input  logic                          advance,
  output logic [$clog2(2 * DEPTH)-1:0]  gray,
  output logic [$clog2(2 * DEPTH)-1:0]  index,
  output logic [$clog2(DEPTH)-1:0]      address
);

  localparam int WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // the pointer walks the middle 2 * DEPTH codes of the reflected code,
  // so the wrap from LAST to FIRST flips only the top bit
  localparam logic [WIDTH-1:0] FIRST = WIDTH'(2 ** (WIDTH - 1) - DEPTH);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(2 ** (WIDTH - 1) + DEPTH - 1);

  logic [WIDTH-1:0] index_q;
  logic [WIDTH-1:0] index_next;
  logic [WIDTH-1:0] gray_q;

  assign index_next = (index_q == LAST) ? FIRST : index_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      index_q <= FIRST;
      gray_q <= FIRST ^ (FIRST >> 1);
    end else if (advance) begin
      index_q <= index_next;
      gray_q <= index_next ^ (index_next >> 1);
    end
  end

  assign gray = gray_q;
  assign index = index_q;

  // storage address
  if ((DEPTH & (DEPTH - 1)) == 0) begin : g_binary_address
    assign address = index_q[ADDRESS_BITS-1:0];
  end else begin : g_counted_address
    localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);

    logic [ADDRESS_BITS-1:0] address_q;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        address_q <= '0;
      end else if (advance) begin
        address_q <= (address_q == LAST_ADDRESS) ? '0 : address_q + 1'b1;
      end
    end

    assign address = address_q;
  end

endmodule

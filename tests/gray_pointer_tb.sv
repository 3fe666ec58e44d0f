module gray_check_one #(
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic srst_n,
  output logic done,
  output int   errors
);

  localparam int WIDTH = $clog2(2 * DEPTH);

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] index;
  logic [WIDTH-1:0] decoded;
  logic [$clog2(DEPTH)-1:0] address;
  logic [WIDTH-1:0] previous;
  logic [(2 ** WIDTH)-1:0] seen;
  int steps;

  gray_pointer #(.DEPTH(DEPTH)) u_pointer (
    .clk (clk), .srst_n (srst_n), .advance (srst_n), .gray (gray), .index (index), .address (address)
  );

  gray_to_binary #(.WIDTH(WIDTH)) u_decode (.gray (gray), .binary (decoded));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      steps <= 0;
      errors <= 0;
      done <= 0;
      seen <= '0;
    end else if (!done) begin
      steps <= steps + 1;
      if (steps > 0 && $countones(gray ^ previous) != 1) begin
        $display("DEPTH %0d step %0d: %b -> %b changes %0d bits", DEPTH, steps, previous, gray, $countones(gray ^ previous));
        errors <= errors + 1;
      end
      if (decoded != index) begin
        $display("DEPTH %0d: decode %0d != index %0d", DEPTH, decoded, index);
        errors <= errors + 1;
      end
      if ((int'(address) != (steps % DEPTH))) begin
        $display("DEPTH %0d step %0d: address %0d", DEPTH, steps, address);
        errors <= errors + 1;
      end
      if (steps < 2 * DEPTH) begin
        if (seen[gray]) begin
          $display("DEPTH %0d: code %b repeats within one lap", DEPTH, gray);
          errors <= errors + 1;
        end
        seen[gray] <= 1'b1;
      end else if (steps == 2 * DEPTH) begin
        if (index != u_pointer.FIRST) begin
          $display("DEPTH %0d: no wrap after %0d steps", DEPTH, steps);
          errors <= errors + 1;
        end
      end
      if (steps == 6 * DEPTH) done <= 1;
      previous <= gray;
    end
  end

endmodule

module gray_check;

  logic clk = 0;
  logic srst_n = 0;
  logic [14:0] done;
  int errors [15];

  always #1 clk = !clk;

  gray_check_one #(.DEPTH(8)) u_depth8 (.clk(clk), .srst_n(srst_n), .done(done[0]), .errors(errors[0]));
  for (genvar d = 12; d <= 24; d++) begin : g_depth
    gray_check_one #(.DEPTH(d)) u_depth (.clk(clk), .srst_n(srst_n), .done(done[d - 11]), .errors(errors[d - 11]));
  end
  assign done[14] = 1'b1;
  assign errors[14] = 0;

  initial begin
    int total;
    repeat (3) @(posedge clk);
    srst_n = 1;
    wait (&done);
    total = 0;
    foreach (errors[i]) total += errors[i];
    $display("gray pointer check, depths 8 and 12..24, 6 laps each: %0d errors", total);
    if (total == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
    $finish;
  end

endmodule

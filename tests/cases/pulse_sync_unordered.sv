module pulse_sync (
  input  logic source_clk,
  input  logic source_srst_n,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_srst_n,
  output logic destination_pulse
);

  logic toggle_q;
  logic source_reset_seen_n;
  logic toggle_seen;
  logic toggle_last_q;
  logic pulse_q;

  // source toggle
  always_ff @(posedge source_clk) begin
    if (!source_srst_n) begin
      toggle_q <= 1'b0;
    end else if (source_pulse) begin
      toggle_q <= !toggle_q;
    end
  end

  synchronizer #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk (destination_clk),
    .d   ({source_srst_n, toggle_q}),
    .q   ({source_reset_seen_n, toggle_seen})
  );

  // the last level follows the toggle while either side is in reset, so
  // that neither reset alone makes a false pulse
  // a source reset changes one source cycle before the toggle that it
  // clears, so it always arrives here first
  always_ff @(posedge destination_clk) begin
    if (!destination_srst_n || !source_reset_seen_n) begin
      toggle_last_q <= toggle_seen;
      pulse_q <= 1'b0;
    end else begin
      toggle_last_q <= toggle_seen;
      pulse_q <= toggle_seen ^ toggle_last_q;
    end
  end

  assign destination_pulse = pulse_q;

endmodule

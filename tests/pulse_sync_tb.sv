`timescale 1ns/1ps

// Stands in for the design's synchronizer in this bench only. Each bit of
// d reaches its first stage over its own path, a transport delay drawn anew
// for every trial, up to one source cycle less a margin. The two bits of a
// pulse synchronizer can therefore arrive in either order unless they changed
// at least that far apart.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int HISTORY = 16;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  realtime          path_delay [WIDTH];
  realtime          change_time [WIDTH][HISTORY];
  logic             change_value [WIDTH][HISTORY];
  int               newest [WIDTH];
  int               trial = -1;

  initial begin
    for (int b = 0; b < WIDTH; b++) begin
      newest[b] = 0;
      path_delay[b] = 0.0;
      for (int i = 0; i < HISTORY; i++) begin
        change_time[b][i] = -1.0e9;
        change_value[b][i] = 1'bx;
      end
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_history
    always @(d[b]) begin
      newest[b] = (newest[b] + 1) % HISTORY;
      change_time[b][newest[b]] = $realtime;
      change_value[b][newest[b]] = d[b];
    end
  end

  function automatic logic value_at(int b, realtime when);
    int i;

    i = newest[b];
    for (int n = 0; n < HISTORY; n++) begin
      if (change_time[b][i] <= when) begin
        return change_value[b][i];
      end
      i = (i + HISTORY - 1) % HISTORY;
    end
    return 1'bx;
  endfunction

  always @(posedge clk) begin
    if (trial != pulse_sync_tb.trial) begin
      trial = pulse_sync_tb.trial;
      for (int b = 0; b < WIDTH; b++) begin
        path_delay[b] = ($urandom % pulse_sync_tb.PATH_DELAY_MAX_PS) / 1000.0;
      end
    end
    for (int b = 0; b < WIDTH; b++) begin
      stage1_q[b] <= value_at(b, $realtime - path_delay[b]);
    end
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule

module pulse_sync_tb;

  localparam real SOURCE_PERIOD = 3.1026;
  localparam real DESTINATION_PERIOD = 0.8888;
  localparam int PATH_DELAY_MAX_PS = 2800;
  localparam int TRIALS = 400;
  // the specification's minimum receive reset, 16 rx_rclk cycles
  localparam real RESET_MIN = 16 * SOURCE_PERIOD;

  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_rst_n = 1'b0;
  logic destination_srst_n = 1'b0;
  logic source_srst_n;
  logic pulse_request = 1'b0;
  logic source_pulse_q;
  logic destination_pulse;

  int trial = 0;
  int failures = 0;
  int sent = 0;
  int received = 0;
  int false_pulses = 0;
  int order_checks = 0;

  always #(SOURCE_PERIOD / 2.0) source_clk = !source_clk;
  initial begin
    #0.29;
    forever #(DESTINATION_PERIOD / 2.0) destination_clk = !destination_clk;
  end

  // source reset and pulse as a receive lane makes them
  reset_sync u_reset_sync (
    .clk       (source_clk),
    .rst_n     (source_rst_n),
    .test_mode (1'b0),
    .srst_n    (source_srst_n)
  );

  always_ff @(posedge source_clk) begin
    if (!source_srst_n) begin
      source_pulse_q <= 1'b0;
    end else begin
      source_pulse_q <= pulse_request;
    end
  end

  pulse_sync dut (
    .source_clk         (source_clk),
    .source_srst_n      (source_srst_n),
    .source_pulse       (source_pulse_q),
    .destination_clk    (destination_clk),
    .destination_srst_n (destination_srst_n),
    .destination_pulse  (destination_pulse)
  );

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL pulse sync %0.3f ns, trial %0d: %s", $realtime, trial, text);
    end
  endfunction

  // The reset bit and the toggle bit at the synchronizer's input must never
  // change less than one source cycle apart, or the destination can take them
  // in either order.
  wire reset_bit = dut.u_toggle_sync.d[1];
  wire toggle_bit = dut.u_toggle_sync.d[0];
  realtime reset_changed = -1.0e9;
  realtime toggle_changed = -1.0e9;
  bit checking = 0;

  always @(reset_bit) begin
    reset_changed = $realtime;
    if (checking) begin
      order_checks++;
      if (reset_changed - toggle_changed < SOURCE_PERIOD - 0.001) begin
        fail($sformatf("reset bit changed to %b %0.3f ns after the toggle bit", reset_bit,
                       reset_changed - toggle_changed));
      end
    end
  end

  always @(toggle_bit) begin
    toggle_changed = $realtime;
    if (checking) begin
      order_checks++;
      if (toggle_changed - reset_changed < SOURCE_PERIOD - 0.001) begin
        fail($sformatf("toggle bit changed to %b %0.3f ns after the reset bit", toggle_bit,
                       toggle_changed - reset_changed));
      end
    end
  end

  // every destination pulse must answer a source pulse
  always @(posedge destination_clk) begin
    if (checking && destination_pulse) begin
      received++;
      if (received > sent) begin
        false_pulses++;
        received = sent;
        fail("destination_pulse without a source pulse");
      end
    end
  end

  task automatic send_pulses(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge source_clk);
      pulse_request <= 1'b1;
      sent++;
      @(posedge source_clk);
      pulse_request <= 1'b0;
      repeat ($urandom % 3) @(posedge source_clk);
    end
    @(posedge source_clk);
  endtask

  task automatic settle();
    repeat (12) @(posedge source_clk);
    if (received != sent) begin
      fail($sformatf("%0d source pulses, %0d destination pulses", sent, received));
      received = sent;
    end
  endtask

  // Each trial leaves the toggle at 1 with one to six pulses, asserts
  // the receive reset at a random phase of source_clk, and sends a pulse
  // just after the release in every other trial.
  initial begin
    #(RESET_MIN + 1.3);
    source_rst_n = 1'b1;
    #(4 * DESTINATION_PERIOD);
    destination_srst_n = 1'b1;
    repeat (8) @(posedge source_clk);
    checking = 1;

    for (trial = 1; trial <= TRIALS; trial++) begin
      send_pulses(2 * ($urandom % 3) + (dut.toggle_q ? 2 : 1));
      settle();
      if (dut.toggle_q !== 1'b1) begin
        fail("the toggle is not 1 before the reset");
      end

      #(($urandom % 3103) / 1000.0);
      source_rst_n = 1'b0;
      #(RESET_MIN + ($urandom % 20000) / 1000.0);
      source_rst_n = 1'b1;

      // the earliest pulse after the release
      if (trial % 2 == 0) begin
        wait (source_srst_n === 1'b1);
        pulse_request = 1'b1;
        sent++;
        @(posedge source_clk);
        pulse_request <= 1'b0;
      end
      settle();
    end

    checking = 0;
    $display("trials %0d, source pulses %0d, destination pulses %0d, false pulses %0d, ordering checks %0d",
             TRIALS, sent, received, false_pulses, order_checks);
    if (failures == 0 && order_checks >= 2 * TRIALS) begin
      $display("PULSE SYNC PASS");
    end else begin
      $display("PULSE SYNC FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule

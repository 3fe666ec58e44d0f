`timescale 1ns/1ps

module lane_elastic_tb;

  import calmar_pkg::*;

  localparam real CORE_PERIOD = 0.8888;
  localparam real RX_PERIOD = 3.1026;
  localparam real TX_PERIOD = 3.1029;
  // elastic buffer, its read register, the deskew buffer, its next register and the head
  localparam int HELD = 2 * BUFFER_BLOCKS + 3;
  localparam int ROUNDS = 4;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_rclk = 1'b0;
  logic core_srst_n = 1'b0;
  logic tx_srst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  logic [31:0] phy_rx_data = '0;
  wire  [31:0] phy_tx_data;
  wire  [66:0] rxl_block;
  wire         rxl_marker;
  logic        rxl_pop = 1'b0;
  wire         txl_ready;
  wire         txl_low;
  wire  [1:0]  txs_avail;
  wire         sts_locked;
  wire         sts_seeded;
  wire         sts_underflow;
  wire         sts_overflow;
  wire         sts_bad_header;
  wire  [5:0]  scan_out;

  lane dut (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .tx_clk         (tx_clk),
    .tx_srst_n      (tx_srst_n),
    .rx_rclk        (rx_rclk),
    .rx_rst_n       (rx_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_tx_data    (phy_tx_data),
    .rxl_block      (rxl_block),
    .rxl_marker     (rxl_marker),
    .rxl_pop        (rxl_pop),
    .rxl_realign    (1'b0),
    .txl_block      (67'h0),
    .txl_write      (1'b0),
    .txl_ready      (txl_ready),
    .txl_low        (txl_low),
    .txs_start      (1'b0),
    .txs_os_insert  (1'b0),
    .txs_os_kind    (2'd0),
    .txs_avail      (txs_avail),
    .cfg_lane_id    (2'd0),
    .cfg_rx_invert  (1'b0),
    .sts_locked     (sts_locked),
    .sts_seeded     (sts_seeded),
    .sts_underflow  (sts_underflow),
    .sts_overflow   (sts_overflow),
    .sts_bad_header (sts_bad_header),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'h0),
    .scan_out       (scan_out)
  );

  int failures = 0;
  int overflows = 0;
  int unsigned random_state = 32'h2545F491;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  initial begin
    #0.37;
    forever #(RX_PERIOD / 2.0) rx_rclk = ~rx_rclk;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Random data codewords are sent until the lane has locked, so that block
  // lock cannot settle on a wrong offset. After that, skip sequences fill every
  // free slot, because the elastic buffer drops them at its write side.
  logic [66:0] queued [$];
  int waiting = 0;
  bit locking = 1;
  logic [66:0] current;
  int bit_index = 67;

  function automatic logic [66:0] next_codeword();
    logic invert;
    logic [63:0] payload;

    if (queued.size() > 0) begin
      return queued.pop_front();
    end
    invert = random_word() % 2;
    if (locking) begin
      payload = {random_word(), random_word()};
      return {invert, TYPE_DATA, payload};
    end
    payload = {KIND_SKIP, 60'h0};
    return {invert, TYPE_CONTROL, invert ? ~payload : payload};
  endfunction

  always @(posedge rx_rclk) begin
    logic [31:0] word;

    for (int i = 31; i >= 0; i--) begin
      if (bit_index == 67) begin
        current = next_codeword();
        bit_index = 0;
      end
      word[i] = current[66 - bit_index];
      bit_index++;
    end
    phy_rx_data <= word;
    waiting = queued.size();
  end

  always @(posedge core_clk) begin
    if (sts_overflow) begin
      overflows++;
    end
  end

  function automatic void fail(string text);
    failures++;
    $display("FAIL lane elastic %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [66:0] ordered(logic [3:0] kind);
    logic [63:0] payload;

    payload = {kind, 60'h0};
    return {1'b0, TYPE_CONTROL, payload};
  endfunction

  function automatic void send(logic [66:0] codeword);
    queued.push_back(codeword);
    waiting = queued.size();
  endfunction

  task automatic pop_head();
    @(posedge core_clk);
    rxl_pop <= 1'b1;
    @(posedge core_clk);
    rxl_pop <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // Each round starts from a receive reset, which empties both buffers, and
  // pops the head a different number of times, so that the stalled read
  // pointer stops at a different code in each round.
  task automatic round(int pops);
    int failures_before;

    failures_before = failures;
    rx_rst_n = 1'b0;
    #(16 * RX_PERIOD);
    rx_rst_n = 1'b1;
    locking = 1;
    wait (sts_locked === 1'b0);
    wait (sts_locked === 1'b1);
    #(40 * RX_PERIOD);
    locking = 0;
    #(20 * RX_PERIOD);
    overflows = 0;

    send(ordered(KIND_SEED));
    for (int i = 1; i < HELD + pops; i++) begin
      send(ordered(KIND_STATUS));
    end
    wait (rxl_block[66] === 1'b1);
    for (int i = 0; i < pops; i++) begin
      pop_head();
    end
    wait (waiting == 0);
    #(40 * RX_PERIOD);
    if (overflows != 0 || rxl_block[66] !== 1'b1) begin
      fail($sformatf("round with %0d pops: %0d overflows with %0d codewords held, none expected", pops, overflows,
                     HELD));
    end

    send(ordered(KIND_STATUS));
    wait (waiting == 0);
    #(40 * RX_PERIOD);
    if (overflows != 1) begin
      fail($sformatf("round with %0d pops: %0d overflows after codeword %0d, one expected", pops, overflows,
                     HELD + 1));
    end

    send(ordered(KIND_SKIP));
    send(ordered(KIND_STATUS));
    wait (waiting == 0);
    #(40 * RX_PERIOD);
    if (overflows != 2) begin
      fail($sformatf("round with %0d pops: %0d overflows after a skip and codeword %0d, two expected", pops,
                     overflows, HELD + 2));
    end
    if (failures == failures_before) begin
      $display("round with %0d pops: %0d codewords held, one overflow for each of the next two", pops, HELD);
    end
  endtask

  initial begin
    #(20 * RX_PERIOD);
    @(posedge core_clk);
    core_srst_n <= 1'b1;
    @(posedge tx_clk);
    tx_srst_n <= 1'b1;
    for (int pops = 0; pops < ROUNDS; pops++) begin
      round(pops);
    end
    if (failures == 0) begin
      $display("LANE ELASTIC PASS");
    end else begin
      $display("LANE ELASTIC FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog: the run did not end within 100 us");
    $display("LANE ELASTIC FAIL: watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Every flip-flop of the APB side's netlist. Its D input reaches it over its
// own path, a transport delay drawn anew for every trial, up to one pclk cycle
// less a margin, so that flops which sample the same core_clk signal near a
// pclk edge can take different values of it.
module crossing_flop (
  input  wire C,
  input  wire D,
  output reg  Q
);

  localparam int HISTORY = 32;

  realtime change_time [HISTORY];
  logic    change_value [HISTORY];
  int      newest = 0;
  realtime path_delay = 0.0;
  int      trial = -1;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      change_time[i] = -1.0e9;
      change_value[i] = 1'bx;
    end
  end

  always @(D) begin
    newest = (newest + 1) % HISTORY;
    change_time[newest] = $realtime;
    change_value[newest] = D;
  end

  function automatic logic value_at(realtime when);
    int i;

    i = newest;
    for (int n = 0; n < HISTORY; n++) begin
      if (change_time[i] <= when) begin
        return change_value[i];
      end
      i = (i + HISTORY - 1) % HISTORY;
    end
    return 1'bx;
  endfunction

  always @(posedge C) begin
    if (trial != apb_capture_tb.trial) begin
      trial = apb_capture_tb.trial;
      path_delay = ($urandom % apb_capture_tb.PATH_DELAY_MAX_PS) / 1000.0;
    end
    Q <= value_at($realtime - path_delay);
  end

endmodule

module apb_capture_tb;

  import calmar_pkg::*;

  localparam real CORE_PERIOD = 0.8888;
  localparam real PCLK_PERIOD = 10.0;
  localparam int PATH_DELAY_MAX_PS = 9000;
  localparam int TRIALS = 1500;
  // the specification's minimum core reset, 64 core_clk cycles
  localparam real CORE_RESET_MIN = 64 * CORE_PERIOD;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_VC_WEIGHT = 12'h00C;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_srst_n;
  logic apb_srst_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         request_toggle;
  wire         request_write;
  wire  [9:0]  request_address;
  wire  [31:0] request_data;
  wire         acknowledge_toggle;
  wire  [31:0] response_data;
  wire         response_error;

  int trial = 0;
  int failures = 0;
  int answered = 0;
  int refused = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial begin
    #3.71;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .srst_n    (core_srst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (1'b0),
    .srst_n    (apb_srst_n)
  );

  apb_slave u_apb_slave (
    .clk                (pclk),
    .srst_n             (apb_srst_n),
    .core_srst_n        (core_srst_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  wire        cfg_tx_enable;
  wire [3:0]  cfg_rx_invert;
  wire [10:0] cfg_os_interval;
  wire [31:0] cfg_vc_weight;
  wire [15:0] cfg_ack_timeout;

  reg_file u_reg_file (
    .clk                (core_clk),
    .srst_n             (core_srst_n),
    .apb_srst_n         (apb_srst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_rx_invert      (cfg_rx_invert),
    .cfg_os_interval    (cfg_os_interval),
    .cfg_vc_weight      (cfg_vc_weight),
    .cfg_ack_timeout    (cfg_ack_timeout),
    .lanes_locked       (4'h0),
    .lanes_seeded       (4'h0),
    .lanes_aligned      (1'b0),
    .tx_vc_credit       ('0),
    .tx_vc_send         ('0),
    .tx_vc_oldest       ('0),
    .tx_vc_next         ('0),
    .rx_expected        ('0),
    .rx_refusing        ('0),
    .rx_tag             ('0),
    .rx_freed           ('0),
    .ev_crc24_error     (1'b0),
    .ev_crc32_error     (1'b0),
    .ev_realign         (1'b0),
    .ev_bad_codeword    (1'b0),
    .ev_tx_underflow    (4'h0),
    .ev_rx_overflow     (4'h0),
    .ev_fab_in_error    (1'b0),
    .ev_rewind          (1'b0),
    .ev_refusal_sent    (1'b0)
  );

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL apb capture %0.3f ns, trial %0d: %s", $realtime, trial, text);
    end
  endfunction

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    read = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // retried until core_clk is out of reset on the APB side too
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read;
    logic error;

    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(1'b1, address, data, read, error);
      if (error === 1'b0) begin
        return;
      end
    end
    fail($sformatf("write of 0x%03h refused 20 times with core_clk out of reset", address));
  endtask

  // The core reset falls at a random time after the acknowledge toggle, over
  // the cycles in which the APB side captures the response, or in a quarter of
  // the trials shortly after the request toggle.
  task automatic reset_during_read();
    if ($urandom % 4 == 0) begin
      @(request_toggle);
      #(($urandom % 8000) / 1000.0);
    end else begin
      @(acknowledge_toggle);
      #(($urandom % 40000) / 1000.0);
    end
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN + ($urandom % 20000) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  initial begin
    #(TRIALS * 1000.0);
    $display("APB CAPTURE FAIL: trial %0d did not end", trial);
    $finish;
  end

  initial begin
    logic [11:0] address;
    logic [31:0] weight;
    logic [31:0] expected;
    logic [31:0] read;
    logic error;

    #(8 * PCLK_PERIOD);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    for (trial = 1; trial <= TRIALS; trial++) begin
      weight = (trial % 3 == 1) ? 32'hFFFF_FFFF : $urandom;
      write_register(ADDRESS_VC_WEIGHT, weight);
      address = (trial % 3 == 0) ? ADDRESS_ID : ADDRESS_VC_WEIGHT;
      expected = (trial % 3 == 0) ? 32'h4341_4C4C : weight;

      fork
        transfer(1'b0, address, 32'h0, read, error);
        reset_during_read();
      join

      if (error === 1'b0 && read === expected) begin
        answered++;
      end else if (error === 1'b1 && read === 32'h0) begin
        refused++;
      end else begin
        fail($sformatf("read of 0x%03h ended with pslverr %b and 0x%08h, expected 0x%08h or an error with 0",
                       address, error, read, expected));
      end
    end

    $display("trials %0d, answered %0d, refused %0d", TRIALS, answered, refused);
    if (answered == 0 || refused == 0) begin
      fail("the core resets did not fall on both sides of the capture");
    end
    if (failures == 0) begin
      $display("APB CAPTURE PASS");
    end else begin
      $display("APB CAPTURE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule

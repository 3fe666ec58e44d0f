`timescale 1ns/1fs

`ifndef RESET_X_DUT
`define RESET_X_DUT calmar_ll
`endif
`ifndef RESET_X_CORE
`define RESET_X_CORE dut
`endif

module reset_x_tb;

  localparam int CORE = 0;
  localparam int TX = 1;
  localparam int APB = 2;
  localparam int DOMAINS = 3;

  // checks begin this many rising edges of the domain's clock after its reset pin rises
  localparam int START_EDGES = 2;
  localparam real CHECK_NS = 4000.0;
  localparam int OUTPUTS = 64;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] rx_rclk = '0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] rx_rst_n = '0;

  logic [3:0][31:0] phy_rx_data = '0;
  wire  [31:0] phy_tx0_data;
  wire  [31:0] phy_tx1_data;
  wire  [31:0] phy_tx2_data;
  wire  [31:0] phy_tx3_data;

  logic         fab_in_valid = 1'b0;
  wire          fab_in_ready;
  logic [127:0] fab_in_data = '0;
  logic [2:0]   fab_in_vc = '0;
  logic         fab_in_sop = 1'b0;
  logic         fab_in_eop = 1'b0;
  logic [3:0]   fab_in_empty = '0;
  wire  [7:0]   fab_in_space;
  wire          fab_out_valid;
  logic         fab_out_ready = 1'b1;
  wire  [127:0] fab_out_data;
  wire  [2:0]   fab_out_vc;
  wire          fab_out_sop;
  wire          fab_out_eop;
  wire  [3:0]   fab_out_empty;
  logic [7:0]   fab_out_vc_ready = 8'hFF;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [calmar_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire  [calmar_pkg::SCAN_CHAINS-1:0] scan_out;

  `RESET_X_DUT dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_rclk0         (rx_rclk[0]),
    .rx_rclk1         (rx_rclk[1]),
    .rx_rclk2         (rx_rclk[2]),
    .rx_rclk3         (rx_rclk[3]),
    .rx_rst0_n        (rx_rst_n[0]),
    .rx_rst1_n        (rx_rst_n[1]),
    .rx_rst2_n        (rx_rst_n[2]),
    .rx_rst3_n        (rx_rst_n[3]),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .phy_rx0_data     (phy_rx_data[0]),
    .phy_rx1_data     (phy_rx_data[1]),
    .phy_rx2_data     (phy_rx_data[2]),
    .phy_rx3_data     (phy_rx_data[3]),
    .phy_tx0_data     (phy_tx0_data),
    .phy_tx1_data     (phy_tx1_data),
    .phy_tx2_data     (phy_tx2_data),
    .phy_tx3_data     (phy_tx3_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .fab_in_data      (fab_in_data),
    .fab_in_vc        (fab_in_vc),
    .fab_in_sop       (fab_in_sop),
    .fab_in_eop       (fab_in_eop),
    .fab_in_empty     (fab_in_empty),
    .fab_in_space     (fab_in_space),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_vc       (fab_out_vc),
    .fab_out_sop      (fab_out_sop),
    .fab_out_eop      (fab_out_eop),
    .fab_out_empty    (fab_out_empty),
    .fab_out_vc_ready (fab_out_vc_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .test_mode        (test_mode)
  );

  // clocks at their functional periods, lanes 100 ppm apart and out of phase
  initial begin
    #0.211;
    forever #0.4444 core_clk = ~core_clk;
  end

  initial begin
    #0.937;
    forever #1.55145 tx_clk = ~tx_clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.4 + 0.7 * lane);
      forever #(1.5513 + 0.000155 * (lane - 1.5)) rx_rclk[lane] = ~rx_rclk[lane];
    end

    // known but changing receive words
    always @(posedge rx_rclk[lane]) begin
      phy_rx_data[lane] <= {phy_rx_data[lane][30:0], phy_rx_data[lane][31] ^ phy_rx_data[lane][21] ^ phy_rx_data[lane][1] ^ phy_rx_data[lane][0]} ^ 32'h1;
    end
  end

  // Every reset is held from time zero for exactly its minimum length, counted in
  // rising edges of its own clock, and released a quarter period after the last one.
  real released_at [DOMAINS];
  logic [DOMAINS-1:0] checking = '0;
  logic [DOMAINS-1:0] released = '0;
  string domain_reset [DOMAINS];
  string domain_clock [DOMAINS];

  initial begin
    domain_reset[CORE] = "core_rst_n";
    domain_reset[TX] = "tx_rst_n";
    domain_reset[APB] = "presetn";
    domain_clock[CORE] = "core_clk";
    domain_clock[TX] = "tx_clk";
    domain_clock[APB] = "pclk";
  end

  initial begin
    repeat (64) @(posedge core_clk);
    #0.2222 core_rst_n = 1'b1;
    released_at[CORE] = $realtime;
    released[CORE] = 1'b1;
    repeat (START_EDGES) @(posedge core_clk);
    checking[CORE] = 1'b1;
  end

  initial begin
    repeat (16) @(posedge tx_clk);
    #0.7757 tx_rst_n = 1'b1;
    released_at[TX] = $realtime;
    released[TX] = 1'b1;
    repeat (START_EDGES) @(posedge tx_clk);
    checking[TX] = 1'b1;
  end

  initial begin
    repeat (8) @(posedge pclk);
    #2.5 presetn = 1'b1;
    released_at[APB] = $realtime;
    released[APB] = 1'b1;
    repeat (START_EDGES) @(posedge pclk);
    checking[APB] = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
    initial begin
      repeat (16) @(posedge rx_rclk[lane]);
      #0.7756 rx_rst_n[lane] = 1'b1;
    end
  end

  // one read of the ID register once every domain is out of reset, so that the
  // read data is seen while pready is set
  initial begin
    wait (&released);
    #200.0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && $realtime < released_at[APB] + CHECK_NS);
    $display("apb read of ID: prdata %h, pslverr %b at %0.3f ns", apb_prdata, apb_pslverr, $realtime);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // watched outputs
  string names [OUTPUTS];
  int output_domain [OUTPUTS];
  real known_since [OUTPUTS];
  bit reported [OUTPUTS];
  int watched = 0;
  int failures = 0;

  function automatic void watch(int index, string name, int domain, logic unknown, logic [127:0] value);
    if (names[index] == "") begin
      names[index] = name;
      output_domain[index] = domain;
      known_since[index] = -1.0;
    end
    if (unknown) begin
      known_since[index] = -1.0;
      if (checking[domain] && !reported[index]) begin
        reported[index] = 1'b1;
        failures++;
        $display("FAIL reset-x: %s is unknown (%h) at %0.3f ns, %0.1f %s cycles after %s was released",
                 name, value, $realtime, ($realtime - released_at[domain]) / clock_period(domain),
                 domain_clock[domain], domain_reset[domain]);
      end
    end else if (known_since[index] < 0.0) begin
      known_since[index] = $realtime;
    end
  endfunction

  function automatic real clock_period(int domain);
    return domain == CORE ? 0.8888 : domain == TX ? 3.1029 : 10.0;
  endfunction

  // A control output must be known on every rising edge of its clock once its
  // domain is checked. A data output must be known only where its qualifier is
  // set, and the qualifier itself is watched as a control output.
  `define CONTROL(index, signal, domain, clock) \
    always @(posedge clock) watch(index, `"signal`", domain, $isunknown(signal), 128'(signal));
  `define DATA(index, signal, qualifier, domain, clock) \
    always @(posedge clock) watch(index, `"signal when qualifier`", domain, (qualifier) === 1'b1 && $isunknown(signal), 128'(signal));

  // top ports
  `CONTROL(0, fab_in_ready, CORE, core_clk)
  `CONTROL(1, fab_in_space, CORE, core_clk)
  `CONTROL(2, fab_out_valid, CORE, core_clk)
  `DATA(3, fab_out_data, fab_out_valid, CORE, core_clk)
  `DATA(4, fab_out_vc, fab_out_valid, CORE, core_clk)
  `DATA(5, fab_out_sop, fab_out_valid, CORE, core_clk)
  `DATA(6, fab_out_eop, fab_out_valid, CORE, core_clk)
  `DATA(7, fab_out_empty, fab_out_valid, CORE, core_clk)
  `CONTROL(8, scan_out, CORE, core_clk)
  `CONTROL(9, apb_pready, APB, pclk)
  `CONTROL(10, apb_pslverr, APB, pclk)
  `DATA(11, apb_prdata, apb_psel && apb_penable && apb_pready && !apb_pwrite, APB, pclk)
  `CONTROL(12, phy_tx0_data, TX, tx_clk)
  `CONTROL(13, phy_tx1_data, TX, tx_clk)
  `CONTROL(14, phy_tx2_data, TX, tx_clk)
  `CONTROL(15, phy_tx3_data, TX, tx_clk)

  // Lane partition pins, since each lane is hardened and handed over on its own.
  // A lane's phy_tx_data is the top's phy_txN_data, which is watched above.
  `define LANE(base, lane) \
    `CONTROL(base + 0, `RESET_X_CORE.lane.rxl_block[66], CORE, core_clk) \
    `DATA(base + 1, `RESET_X_CORE.lane.rxl_block[65:0], `RESET_X_CORE.lane.rxl_block[66], CORE, core_clk) \
    `CONTROL(base + 2, `RESET_X_CORE.lane.rxl_marker, CORE, core_clk) \
    `CONTROL(base + 3, `RESET_X_CORE.lane.txl_ready, CORE, core_clk) \
    `CONTROL(base + 4, `RESET_X_CORE.lane.txl_low, CORE, core_clk) \
    `CONTROL(base + 5, `RESET_X_CORE.lane.sts_locked, CORE, core_clk) \
    `CONTROL(base + 6, `RESET_X_CORE.lane.sts_seeded, CORE, core_clk) \
    `CONTROL(base + 7, `RESET_X_CORE.lane.sts_underflow, CORE, core_clk) \
    `CONTROL(base + 8, `RESET_X_CORE.lane.sts_overflow, CORE, core_clk) \
    `CONTROL(base + 9, `RESET_X_CORE.lane.sts_bad_header, CORE, core_clk) \
    `CONTROL(base + 10, `RESET_X_CORE.lane.txs_avail, TX, tx_clk) \
    `CONTROL(base + 11, `RESET_X_CORE.lane.scan_out, CORE, core_clk)

  `LANE(16, u_lane0)
  `LANE(28, u_lane1)
  `LANE(40, u_lane2)
  `LANE(52, u_lane3)

  // summary once the check window has passed
  initial begin
    wait (&released);
    #(CHECK_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (names[index] == "") begin
        $display("FAIL reset-x: output %0d was never sampled", index);
        failures++;
      end else if (known_since[index] < 0.0) begin
        $display("%-60s unknown at the end", names[index]);
      end else begin
        $display("%-60s known from %9.3f ns (%s released at %0.3f ns)", names[index], known_since[index],
                 domain_reset[output_domain[index]], released_at[output_domain[index]]);
      end
    end
    if (failures > 0) begin
      $fatal(1, "RESET-X FAIL: %0d outputs unknown after reset", failures);
    end
    $display("RESET-X PASS: %0d outputs known from %0d cycles after their reset ends, checked for %0.0f ns", OUTPUTS,
             START_EDGES, CHECK_NS);
    $finish;
  end

endmodule

module tx_sequencer
  import calmar_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_srst_n,
  input  logic        cfg_tx_enable,
  input  logic [10:0] cfg_os_interval,
  input  logic [3:0][1:0] lane_avail,
  output logic        txs_start,
  output logic        txs_os_insert,
  output logic [1:0]  txs_os_kind
);

  localparam logic [10:0] INTERVAL_RESET = 11'd1024;

  logic        enable;
  logic [10:0] interval_seen;
  logic [10:0] interval_sample_q;
  logic [10:0] interval_q;
  logic        interval_taken_q;
  logic [3:0][1:0] avail_q;
  logic        read_before_q;
  logic [1:0]  reads_pending;
  logic [3:0]  lane_ready;
  logic        start_q;
  logic [6:0]  slot_fill_q;
  logic        slot;
  logic [10:0] countdown_q;
  logic [1:0]  next_kind_q;
  logic        insert_q;
  logic [1:0]  kind_q;

  // settings from core_clk
  synchronizer #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (tx_clk),
    .d   (cfg_tx_enable),
    .q   (enable)
  );

  synchronizer #(
    .WIDTH (11)
  ) u_interval_sync (
    .clk (tx_clk),
    .d   (cfg_os_interval),
    .q   (interval_seen)
  );

  // the interval is taken only when two successive samples agree
  always_ff @(posedge tx_clk) begin
    interval_sample_q <= interval_seen;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      interval_q <= INTERVAL_RESET;
      interval_taken_q <= 1'b0;
    end else if (interval_seen == interval_sample_q) begin
      interval_q <= interval_seen;
      interval_taken_q <= 1'b1;
    end
  end

  // lane fill levels
  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      avail_q <= '0;
    end else begin
      avail_q <= lane_avail;
    end
  end

  // a lane's level leaves out the reads decided for this slot and the one
  // before, so the next slot reads only where the level covers them
  assign reads_pending = 2'(!insert_q) + 2'(read_before_q);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_ready[i] = avail_q[i] > reads_pending;
    end
  end

  // the slot schedule is the lanes' request schedule one cycle early,
  // because each lane registers txs_ on entry
  assign slot = start_q && (slot_fill_q < 7'd32);

  // the first run waits for the interval, so that its first period is right
  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= enable && interval_taken_q;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n || !start_q) begin
      slot_fill_q <= '0;
    end else if (slot) begin
      slot_fill_q <= slot_fill_q + 7'd35;
    end else begin
      slot_fill_q <= slot_fill_q - 7'd32;
    end
  end

  // a decision is held from the cycle after the previous slot, and a
  // stopped sequencer holds the seed column that starts the next run
  always_ff @(posedge tx_clk) begin
    if (!tx_srst_n || !start_q) begin
      insert_q <= 1'b1;
      read_before_q <= 1'b0;
      kind_q <= OS_SEED;
      next_kind_q <= OS_STATUS;
      countdown_q <= interval_q - 11'd1;
    end else if (slot) begin
      read_before_q <= !insert_q;
      if (countdown_q == '0) begin
        insert_q <= 1'b1;
        kind_q <= next_kind_q;
        next_kind_q <= (next_kind_q == OS_SKIP) ? OS_SEED : next_kind_q + 2'd1;
        countdown_q <= interval_q - 11'd1;
      end else begin
        insert_q <= !(&lane_ready);
        kind_q <= OS_IDLE;
        countdown_q <= countdown_q - 11'd1;
      end
    end
  end

  assign txs_start = start_q;
  assign txs_os_insert = insert_q;
  assign txs_os_kind = kind_q;

endmodule

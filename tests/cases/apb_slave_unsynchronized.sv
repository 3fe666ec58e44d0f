module apb_slave (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        core_srst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_CAPTURE = 2'd2;

  logic       core_running;
  logic       acknowledge_seen;
  logic [1:0] state_q;
  logic       access;

  synchronizer #(.WIDTH(1)) u_core_reset_state_sync (
    .clk (clk),
    .d   (core_srst_n),
    .q   (core_running)
  );

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign access = psel && penable && !pready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state_q <= STATE_IDLE;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      // the core side clears its toggle in reset, so this one follows
      if (!core_running) begin
        request_toggle <= 1'b0;
      end

      case (state_q)
        STATE_IDLE: begin
          if (access && !core_running) begin
            prdata <= '0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (access && (acknowledge_seen == request_toggle)) begin
            state_q <= STATE_WAIT;
            request_toggle <= !request_toggle;
            request_write <= pwrite;
            request_address <= paddr[11:2];
            request_data <= pwdata;
          end
        end
        STATE_WAIT: begin
          if (!core_running) begin
            state_q <= STATE_IDLE;
            prdata <= '0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (acknowledge_seen == request_toggle) begin
            state_q <= STATE_CAPTURE;
            prdata <= response_data;
          end
        end
        default: begin
          // A core reset sets response_error. The error is taken a cycle
          // after the data, so a reset that reached the data first is caught
          // here, before the reset state synchronizer can show it.
          state_q <= STATE_IDLE;
          pready <= 1'b1;
          if (response_error || !core_running) begin
            prdata <= '0;
            pslverr <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule

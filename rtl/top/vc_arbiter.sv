module vc_arbiter (
  input  logic        clk,
  input  logic        srst_n,
  input  logic [31:0] cfg_vc_weight,

  input  logic [7:0]  vc_stored,
  input  logic [7:0]  vc_window,
  input  logic [7:0]  vc_credit,
  input  logic [7:0]  vc_blocked,
  input  logic        select_enable,
  output logic [7:0]  grant
);

  logic [7:0]      first_q;
  logic [7:0]      current_q;
  logic [3:0]      remaining_q;

  logic [7:0]      request;
  logic [7:0]      ahead [8];
  logic [3:0]      remaining_if_granted [8];
  logic [7:0]      stay_if_granted;
  logic            granted;
  logic [7:0]      first_next;
  logic [3:0]      remaining_next;

  // eligibility from registered terms; blocked covers a grant in flight
  assign request = vc_stored & vc_window & vc_credit & ~vc_blocked & {8{select_enable}};

  // u is ahead of v when it comes between the first VC and v in round-robin order
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        ahead[v][u] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if ((((u - s) & 7) < ((v - s) & 7)) && first_q[s]) begin
            ahead[v][u] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      grant[v] = request[v] && !(|(request & ahead[v]));
    end
  end

  // weight left after a grant, precomputed for every VC to keep the loop short
  // A VC granted with none left, because no other VC was eligible, starts a
  // new turn, so that the count never wraps.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [3:0] weight;
      logic       continuing;
      weight = cfg_vc_weight[4 * v +: 4];
      if (weight == 4'd0) begin
        weight = 4'd1;
      end
      continuing = current_q[v] && (remaining_q != 4'd0);
      remaining_if_granted[v] = continuing ? remaining_q - 4'd1 : weight - 4'd1;
      stay_if_granted[v] = continuing ? (remaining_q > 4'd1) : (weight > 4'd1);
    end
  end

  assign granted = |grant;

  always_comb begin
    remaining_next = '0;
    for (int v = 0; v < 8; v++) begin
      first_next[v] = (grant[v] && stay_if_granted[v]) || (grant[(v + 7) % 8] && !stay_if_granted[(v + 7) % 8]);
      remaining_next = remaining_next | ({4{grant[v]}} & remaining_if_granted[v]);
    end
  end

  // round-robin state
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      first_q <= 8'b0000_0001;
      current_q <= 8'b1000_0000;
      remaining_q <= '0;
    end else if (granted) begin
      first_q <= first_next;
      current_q <= grant;
      remaining_q <= remaining_next;
    end
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD_NS = 10;

  // every clock of the level runs from this one in shift
  logic shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  logic [CYCLES-1:0] pattern [CHAINS];
  int first_known [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic observed;
  logic expected;
  int failures;

  // pattern per chain: two full periods of 0011 for every transition, then pseudo-random bits
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state;
      state = 32'h9E3779B9 ^ (k * 32'h01000193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 8) begin
          pattern[k][cycle] = cycle[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[k][cycle] = state[0];
        end
      end
      first_known[k] = -1;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end
  end

  // Inputs change and outputs are sampled in the low phase. After cycle c
  // shifts, a chain of L flops shows the bit that went in at shift c - L, so
  // from an all-X start the first known bit also measures the length.
  initial begin
    failures = 0;
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        observed = scan_out[chain_port[k]];
        if (first_known[k] < 0 && !$isunknown(observed)) begin
          first_known[k] = cycle;
        end
        if (cycle >= chain_length[k]) begin
          expected = pattern[k][cycle - chain_length[k]] ^ chain_inverts[k][0];
          if (observed !== expected) begin
            wrong[k]++;
            if (first_wrong[k] < 0) begin
              first_wrong[k] = cycle;
              $display("FAIL scan chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b (the bit that went in at shift %0d)",
                       chain_port[k], chain_port[k], observed, cycle, expected, cycle - chain_length[k]);
            end
          end
        end
        scan_in[chain_port[k]] = pattern[k][cycle];
      end
      #(PERIOD_NS);
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (first_known[k] != chain_length[k]) begin
        failures++;
        if (first_known[k] < 0) begin
          $display("FAIL scan chain %0d: scan_out[%0d] never known in %0d shifts, the netlist gives %0d flops",
                   chain_port[k], chain_port[k], CYCLES, chain_length[k]);
        end else begin
          $display("FAIL scan chain %0d: length %0d measured (first known bit), the netlist gives %0d flops",
                   chain_port[k], first_known[k], chain_length[k]);
        end
      end
      if (wrong[k] > 0) begin
        failures++;
        $display("FAIL scan chain %0d: %0d of %0d bits wrong, first after %0d shifts",
                 chain_port[k], wrong[k], CYCLES - chain_length[k], first_wrong[k]);
      end
      $display("chain %0d  %0d flops  measured %0d  inverts %0d  %0d bits checked  %0d wrong",
               chain_port[k], chain_length[k], first_known[k], chain_inverts[k], CYCLES - chain_length[k], wrong[k]);
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d failures in %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts at %0d ns", CHAINS, CYCLES, PERIOD_NS);
    $finish;
  end

endmodule

// Shift through every scan chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Each chain sees zeros for a flush, a walking one, zeros, a random stretch of twice
  // its length, and zeros again. Its flops are read at the end of the random stretch.
  localparam int CYCLES = 5 * MAX_LENGTH + 16;
  localparam int ERRORS_SHOWN = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  `include "scan_design.svh"

  bit sent [CHAINS][CYCLES];
  int output_errors [CHAINS];
  int state_errors [CHAINS];
  int first_error [CHAINS];
  int walking_one_seen [CHAINS];

  // Shift clocks of 40 ns, core rising at 20 ns and ring at 10 ns into each cycle
  initial begin
    forever begin
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end
  end

  initial begin
    #10;
    forever begin
      ring_clk = 1'b1;
      #20 ring_clk = 1'b0;
      #20;
    end
  end

  function automatic bit next_bit(int chain, int cycle);
    int length = CHAIN_LENGTH[chain];
    if (cycle == length) begin
      return 1'b1;
    end
    if (cycle >= 2 * length + 8 && cycle < 4 * length + 8) begin
      return 1'($urandom);
    end
    return 1'b0;
  endfunction

  task automatic report_error(int chain, string what);
    if (output_errors[chain] + state_errors[chain] <= ERRORS_SHOWN) begin
      $display("chain %0d: %s", CHAIN_BIT[chain], what);
    end
  endtask

  initial begin
    int seed;
    bit failed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      state_errors[chain] = 0;
      first_error[chain] = -1;
      walking_one_seen[chain] = -1;
    end

    // Inputs change and outputs are read at the start of each cycle, before both clocks rise
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int bit_index;
        bit observed;
        length = CHAIN_LENGTH[chain];
        bit_index = CHAIN_BIT[chain];
        observed = scan_out[bit_index];

        // Output, one chain length behind the input
        if (observed && cycle > length && cycle <= 2 * length + 8 && walking_one_seen[chain] < 0) begin
          walking_one_seen[chain] = cycle - length;
        end
        if (cycle >= length && observed !== (sent[chain][cycle - length] ^ CHAIN_OUT_INVERTED[chain])) begin
          output_errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
          report_error(chain, $sformatf("scan_out is %0d in cycle %0d, %0d expected", observed, cycle,
                                        sent[chain][cycle - length] ^ CHAIN_OUT_INVERTED[chain]));
        end

        // Flop states, in the order of the database
        if (cycle == 4 * length + 8) begin
          for (int position = 0; position < length; position++) begin
            bit expected;
            expected = sent[chain][cycle - 1 - position] ^ chain_inverted[chain][position];
            if (chain_state[chain][position] !== expected) begin
              state_errors[chain]++;
              report_error(chain, $sformatf("flop %0d of %0d holds %0d, %0d expected", position, length,
                                            chain_state[chain][position], expected));
            end
          end
        end

        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[bit_index] = sent[chain][cycle];
      end
      #40;
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0 && state_errors[chain] == 0) begin
        $display("chain %0d length %0d: pass", CHAIN_BIT[chain], CHAIN_LENGTH[chain]);
      end else begin
        failed = 1'b1;
        $display("chain %0d length %0d: FAIL, %0d output errors from cycle %0d, %0d flops wrong%s",
                 CHAIN_BIT[chain], CHAIN_LENGTH[chain], output_errors[chain], first_error[chain],
                 state_errors[chain],
                 walking_one_seen[chain] >= 0 ? $sformatf(", walking one out after %0d shifts",
                                                         walking_one_seen[chain]) : "");
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

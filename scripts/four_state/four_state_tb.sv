// Control outputs of roif_top after reset, in four states
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 6.25;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int CHECKED_CORE_CYCLES = 400;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        roi_in_ready;
  logic        hit_a_ready;
  logic        hit_b_ready;
  logic        rec_out_valid;
  logic [63:0] rec_out_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [20:0] scan_out;

  // Every input but the resets is low, as in functional mode with no traffic
  roif_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .roi_in_valid   (1'b0),
    .roi_in_ready   (roi_in_ready),
    .roi_in_data    (48'd0),
    .hit_a_valid    (1'b0),
    .hit_b_valid    (1'b0),
    .hit_a_ready    (hit_a_ready),
    .hit_b_ready    (hit_b_ready),
    .hit_a_data     (32'd0),
    .hit_b_data     (32'd0),
    .rec_out_valid  (rec_out_valid),
    .rec_out_ready  (1'b1),
    .rec_out_data   (rec_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // Clocks, the ring's offset so that the edges never meet
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #13.1;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  bit released = 1'b0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int core_samples = 0;
  int ring_samples = 0;

  function automatic string core_outputs();
    return $sformatf("roi_in_ready %b, hit_a_ready %b, hit_b_ready %b, rec_out_valid %b",
                     roi_in_ready, hit_a_ready, hit_b_ready, rec_out_valid);
  endfunction

  // Outputs are read 0.2 ns before each rising edge
  always @(negedge clk) begin
    #(CORE_PERIOD_NS / 2.0 - 0.2);
    if (released) begin
      core_samples++;
      if ($isunknown({roi_in_ready, hit_a_ready, hit_b_ready, rec_out_valid})) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("%0t: unknown core output: %s", $realtime, core_outputs());
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    #(RING_PERIOD_NS / 2.0 - 0.2);
    if (released) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        ring_unknown++;
        if (ring_unknown <= 5) begin
          $display("%0t: unknown ring output: ring_out_valid %b", $realtime, ring_out_valid);
        end
      end
    end
  end

  // Both resets go from unknown to low, so that every asynchronous reset sees a falling
  // edge, and rise together after six ring cycles. Outputs that are all known before the
  // reset mean that the registers did not start unknown, and the run proves nothing.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.5;
    $display("%0t: before reset: %s, ring_out_valid %b", $realtime, core_outputs(), ring_out_valid);
    if (!$isunknown({roi_in_ready, hit_a_ready, hit_b_ready, rec_out_valid, ring_out_valid})) begin
      $display("FOUR STATE ERROR: every control output is known before reset");
      $finish;
    end
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD_NS);
    $display("%0t: at the end of reset: %s, ring_out_valid %b", $realtime, core_outputs(), ring_out_valid);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    #(CHECKED_CORE_CYCLES * CORE_PERIOD_NS);

    $display("after release: %0d of %0d core samples and %0d of %0d ring samples unknown",
             core_unknown, core_samples, ring_unknown, ring_samples);
    $display("at the end: %s, ring_out_valid %b", core_outputs(), ring_out_valid);
    if (core_samples == 0 || ring_samples == 0) begin
      $display("FOUR STATE ERROR: no output was sampled after the release");
    end else if (core_unknown != 0 || ring_unknown != 0) begin
      $error("control outputs unknown after reset");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule

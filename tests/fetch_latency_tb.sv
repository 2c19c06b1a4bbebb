// Request-to-hit latency of each engine, seen at the engine ports
`timescale 1ns / 1ps

module fetch_latency_tb;
  import roif_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        roi_in_valid;
  logic        roi_in_ready;
  logic [47:0] roi_in_data;
  logic        hit_a_valid;
  logic        hit_a_ready;
  logic [31:0] hit_a_data;
  logic        hit_b_valid;
  logic        hit_b_ready;
  logic [31:0] hit_b_data;
  logic        rec_out_valid;
  logic [63:0] rec_out_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [20:0] scan_out;

  roif_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .roi_in_valid   (roi_in_valid),
    .roi_in_ready   (roi_in_ready),
    .roi_in_data    (roi_in_data),
    .hit_a_valid    (hit_a_valid),
    .hit_a_ready    (hit_a_ready),
    .hit_a_data     (hit_a_data),
    .hit_b_valid    (hit_b_valid),
    .hit_b_ready    (hit_b_ready),
    .hit_b_data     (hit_b_data),
    .rec_out_valid  (rec_out_valid),
    .rec_out_ready  (1'b1),
    .rec_out_data   (rec_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // Clocks, with the bench's sampling 0.2 ns before each core edge
  real    period_ns;
  event   core_sample;
  longint core_cycle;

  initial begin
    string text;
    period_ns = 7.30;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    clk = 1'b0;
    core_cycle = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0 - 0.2);
      core_cycle++;
      ->core_sample;
      #0.2;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #13.1;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // Sources
  ready_source source_roi;
  ready_source source_a;
  ready_source source_b;
  bit taken_roi;
  bit taken_a;
  bit taken_b;
  int records;

  always @(core_sample) begin
    taken_roi = roi_in_valid && roi_in_ready;
    taken_a = hit_a_valid && hit_a_ready;
    taken_b = hit_b_valid && hit_b_ready;
    if (rec_out_valid) begin
      records++;
    end
  end

  always @(posedge clk) begin
    #1;
    source_roi.advance(taken_roi);
    source_a.advance(taken_a);
    source_b.advance(taken_b);
    roi_in_valid = source_roi.valid;
    roi_in_data = source_roi.data[47:0];
    hit_a_valid = source_a.valid;
    hit_a_data = source_a.data[31:0];
    hit_b_valid = source_b.valid;
    hit_b_data = source_b.data[31:0];
  end

  // Engine probes
  // A request seen before edge r was driven on edge r-1, and a hit seen
  // before edge h is caught by the engine's hit register on edge h, so the
  // latency is h - r + 1 edges.
  stored_event stored;
  int     latency_limit;
  int     errors;
  int     requests [4];
  int     latency_min [4];
  int     latency_max [4];
  longint request_cycle [4][$];
  int     request_bank [4][$];
  int     request_address [4][$];

  function automatic void note_request(int engine, logic [2:0] bank, logic [7:0] address);
    request_cycle[engine].push_back(core_cycle);
    request_bank[engine].push_back(int'(bank));
    request_address[engine].push_back(int'(address));
    requests[engine]++;
  endfunction

  function automatic void note_hit(int engine, logic [31:0] data);
    longint latency;
    int bank;
    int address;
    if (request_cycle[engine].size() == 0) begin
      $display("FAIL: engine %0d got a hit with no request waiting", engine);
      errors++;
      return;
    end
    latency = core_cycle - request_cycle[engine].pop_front() + 1;
    bank = request_bank[engine].pop_front();
    address = request_address[engine].pop_front();
    if (latency < latency_min[engine]) begin
      latency_min[engine] = int'(latency);
    end
    if (latency > latency_max[engine]) begin
      latency_max[engine] = int'(latency);
    end
    if (data !== stored.words[bank][address]) begin
      $display("FAIL: engine %0d read bank %0d address %0d and got %08h, wanted %08h", engine,
               bank, address, data, stored.words[bank][address]);
      errors++;
    end
  endfunction

  always @(core_sample) begin
    if (rst_n) begin
      if (dut.u_engine0.req_valid) note_request(0, dut.u_engine0.req_bank, dut.u_engine0.req_addr);
      if (dut.u_engine1.req_valid) note_request(1, dut.u_engine1.req_bank, dut.u_engine1.req_addr);
      if (dut.u_engine2.req_valid) note_request(2, dut.u_engine2.req_bank, dut.u_engine2.req_addr);
      if (dut.u_engine3.req_valid) note_request(3, dut.u_engine3.req_bank, dut.u_engine3.req_addr);
      if (dut.u_engine0.hit_valid) note_hit(0, dut.u_engine0.hit_data);
      if (dut.u_engine1.hit_valid) note_hit(1, dut.u_engine1.hit_data);
      if (dut.u_engine2.hit_valid) note_hit(2, dut.u_engine2.hit_data);
      if (dut.u_engine3.hit_valid) note_hit(3, dut.u_engine3.hit_data);
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #2;
  endtask

  // One event with eight hits in every bank, then one RoI at a time so that
  // no two requests meet at a bank
  initial begin
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    random_stream random;
    int total;
    int worst;
    latency_limit = 7;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    random = new(7);
    errors = 0;
    records = 0;
    for (int engine = 0; engine < 4; engine++) begin
      requests[engine] = 0;
      latency_min[engine] = 1000;
      latency_max[engine] = 0;
    end
    source_roi = new();
    source_a = new();
    source_b = new();
    taken_roi = 0;
    taken_a = 0;
    taken_b = 0;
    // The resets fall at 1 ns, so that every asynchronous reset sees an edge
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) begin
      @(posedge ring_clk);
    end
    ring_rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_wait(10);

    for (int i = 0; i < 64; i++) begin
      int layer;
      int coarse;
      layer = random.below(8);
      coarse = random.below(32);
      if (i < 32) begin
        hits_a.push_back(hit_word(i % 8, layer, coarse, random.below(4096), i));
      end else begin
        hits_b.push_back(hit_word((i + 5) % 8, layer, coarse, random.below(4096), i));
      end
    end
    stored = number_hits(hits_a, hits_b);
    source_a.push({32'd0, marker_word(0, 0)}, 0);
    source_b.push({32'd0, marker_word(0, 0)}, 0);
    foreach (hits_a[i]) begin
      source_a.push({32'd0, hits_a[i]}, 0);
    end
    foreach (hits_b[i]) begin
      source_b.push({32'd0, hits_b[i]}, 0);
    end
    source_a.push({32'd0, marker_word(1, 0)}, 0);
    source_b.push({32'd0, marker_word(1, 0)}, 0);
    core_wait(200);

    for (int i = 0; i < 8; i++) begin
      int records_before;
      records_before = records;
      source_roi.push({16'd0, descriptor(1, i, i == 7, i, 0, 8, 0, 0)}, 0);
      for (int waited = 0; waited < 2000 && records < records_before + 2; waited++) begin
        core_wait(1);
      end
      if (records < records_before + 2) begin
        $display("FAIL: no record for RoI %0d", i);
        errors++;
      end
      core_wait(20);
    end

    total = 0;
    worst = 0;
    for (int engine = 0; engine < 4; engine++) begin
      total += requests[engine];
      if (requests[engine] > 0) begin
        $display("engine %0d: %0d requests, latency %0d to %0d cycles", engine, requests[engine],
                 latency_min[engine], latency_max[engine]);
        if (latency_max[engine] > worst) begin
          worst = latency_max[engine];
        end
      end else begin
        $display("engine %0d: no request seen", engine);
      end
      if (request_cycle[engine].size() != 0) begin
        $display("FAIL: engine %0d has %0d requests that never returned", engine,
                 request_cycle[engine].size());
        errors++;
      end
    end
    if (total == 0) begin
      $display("FAIL: no request was seen at any engine port");
      errors++;
    end else begin
      $display("fetch latency %0d cycles without contention, limit %0d", worst, latency_limit);
      if (worst > latency_limit) begin
        $display("FAIL: fetch latency %0d cycles is above the limit of %0d", worst, latency_limit);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("FETCH LATENCY PASS");
      $finish;
    end else begin
      $display("FETCH LATENCY FAIL");
      $fatal(1, "fetch latency test failed");
    end
  end

  initial begin
    #500us;
    $display("FAIL: watchdog");
    $display("FETCH LATENCY FAIL");
    $fatal(1, "fetch latency test timed out");
  end

endmodule

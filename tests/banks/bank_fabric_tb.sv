// Unit testbench of the bank fabric
//
// Four engine models read with eight credits each and check every returned hit
// against the bank contents, in request order. A write queue model fills the
// banks through the same arbiters. Directed runs measure the read latency on
// every bank and engine and the grant order of one bank under full load.
`timescale 1ns/1ps

module bank_fabric_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   wq_valid;
  logic [63:0]  wq_addr;
  logic [255:0] wq_data;
  logic [7:0]   wq_grant;
  logic [3:0]   req_valid = 4'd0;
  logic [11:0]  req_bank = 12'd0;
  logic [31:0]  req_addr = 32'd0;
  logic [3:0]   req_credit;
  logic [3:0]   hit_valid;
  logic [127:0] hit_data;

  always #3.65 clk = ~clk;

  bank_fabric dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wq_valid   (wq_valid),
    .wq_addr    (wq_addr),
    .wq_data    (wq_data),
    .wq_grant   (wq_grant),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_credit (req_credit),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data)
  );

  int          errors;
  int          cycle;

  // Bank contents as written
  logic [31:0] bank_mem [8][256];
  bit          bank_written [8][256];

  // Write queue model
  logic [7:0]  write_addr_list [8][$];
  logic [31:0] write_data_list [8][$];
  int          writes_done;

  initial begin
    wq_valid = 8'd0;
    wq_addr = 64'd0;
    wq_data = 256'd0;
  end

  // Engine models
  int          credits [4];
  logic [2:0]  pending_bank [4][$];
  logic [7:0]  pending_addr [4][$];
  int          pending_cycle [4][$];
  int          issue_percent [4];
  int          bank_low [4];
  int          bank_high [4];
  int          addr_high;
  int          directed_bank [4];
  int          returns [4];
  int          latency_min;
  int          latency_max;
  int          latency_last [4];
  bit          overflow_test;
  bit          ignore_credits;

  // Grants of one watched bank, by requester, per cycle
  int          watch_bank;
  int          grant_log [$];
  bit          logging;
  int          engine_grant_bank [4][$];

  task automatic fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle++;

    // Writes
    for (int b = 0; b < 8; b++) begin
      if (wq_grant[b]) begin
        if (!wq_valid[b]) begin
          fail($sformatf("bank %0d granted an empty write queue", b));
        end else begin
          bank_mem[b][write_addr_list[b][0]] = write_data_list[b][0];
          bank_written[b][write_addr_list[b][0]] = 1'b1;
          void'(write_addr_list[b].pop_front());
          void'(write_data_list[b].pop_front());
          writes_done++;
        end
      end
      if (rst_n && write_addr_list[b].size() != 0) begin
        wq_valid[b] <= 1'b1;
        wq_addr[8*b +: 8] <= write_addr_list[b][0];
        wq_data[32*b +: 32] <= write_data_list[b][0];
      end else begin
        wq_valid[b] <= 1'b0;
        wq_addr[8*b +: 8] <= 8'($urandom);
        wq_data[32*b +: 32] <= $urandom;
      end
    end

    // Grant order of the watched bank: the write grant is seen now, an engine
    // grant one cycle later as its credit.
    if (logging) begin
      int granted;
      granted = -1;
      for (int e = 0; e < 4; e++) begin
        if (req_credit[e] && engine_grant_bank[e].size() != 0) begin
          if (engine_grant_bank[e][0] == watch_bank) begin
            granted = e + 1;
          end
        end
      end
      grant_log.push_back(granted);
      grant_log.push_back(wq_grant[watch_bank] ? 0 : -1);
    end

    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        req_valid[e] <= 1'b0;
      end else begin
        // Returns, in request order
        if (hit_valid[e]) begin
          if (pending_bank[e].size() == 0) begin
            fail($sformatf("engine %0d got a hit it never asked for", e));
          end else begin
            logic [2:0] bank;
            logic [7:0] addr;
            int latency;
            bank = pending_bank[e].pop_front();
            addr = pending_addr[e].pop_front();
            latency = cycle - pending_cycle[e].pop_front();
            latency_last[e] = latency;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (!bank_written[bank][addr]) begin
              fail($sformatf("engine %0d read unwritten bank %0d address %0d", e, bank, addr));
            end else if (hit_data[32*e +: 32] !== bank_mem[bank][addr]) begin
              fail($sformatf("engine %0d bank %0d address %0d returned %h, expected %h", e, bank, addr,
                             hit_data[32*e +: 32], bank_mem[bank][addr]));
            end
            returns[e]++;
          end
        end

        // Credits
        if (req_credit[e]) begin
          credits[e]++;
          if (engine_grant_bank[e].size() != 0) begin
            void'(engine_grant_bank[e].pop_front());
          end
          if (credits[e] > 8) begin
            fail($sformatf("engine %0d holds %0d credits", e, credits[e]));
          end
        end

        // Requests
        if ((credits[e] > 0 || ignore_credits) && $urandom_range(99, 0) < issue_percent[e]) begin
          logic [2:0] bank;
          logic [7:0] addr;
          bank = (directed_bank[e] >= 0) ? 3'(directed_bank[e]) : 3'($urandom_range(bank_high[e], bank_low[e]));
          addr = 8'($urandom_range(addr_high, 0));
          req_valid[e] <= 1'b1;
          req_bank[3*e +: 3] <= bank;
          req_addr[8*e +: 8] <= addr;
          credits[e]--;
          pending_bank[e].push_back(bank);
          pending_addr[e].push_back(addr);
          pending_cycle[e].push_back(cycle);
          engine_grant_bank[e].push_back(int'(bank));
        end else begin
          req_valid[e] <= 1'b0;
          req_bank[3*e +: 3] <= 3'($urandom);
          req_addr[8*e +: 8] <= 8'($urandom);
        end
      end
    end
  end

  task automatic queue_write(int bank, int addr);
    write_addr_list[bank].push_back(8'(addr));
    write_data_list[bank].push_back($urandom);
  endtask

  task automatic set_engines(int percent, int low, int high);
    for (int e = 0; e < 4; e++) begin
      issue_percent[e] = percent;
      bank_low[e] = low;
      bank_high[e] = high;
      directed_bank[e] = -1;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (pending_bank[e].size() != 0 || credits[e] != 8) begin
          busy = 1'b1;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (write_addr_list[b].size() != 0) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail("fabric did not drain");
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  task automatic reset_models();
    for (int e = 0; e < 4; e++) begin
      credits[e] = 8;
      pending_bank[e].delete();
      pending_addr[e].delete();
      pending_cycle[e].delete();
      engine_grant_bank[e].delete();
    end
    for (int b = 0; b < 8; b++) begin
      write_addr_list[b].delete();
      write_data_list[b].delete();
    end
  endtask

  // One grant sequence of the watched bank, checked for a fixed rotation
  task automatic check_rotation(string name, int requesters);
    int order [$];
    for (int i = 0; i + 1 < grant_log.size(); i += 2) begin
      int granted;
      granted = (grant_log[i + 1] >= 0) ? grant_log[i + 1] : -1;
      // Engine grants are logged one cycle late, so shift them back
      if (i + 2 < grant_log.size() && grant_log[i + 2] > 0) begin
        if (granted >= 0) begin
          fail($sformatf("%s: two grants in one cycle", name));
        end
        granted = grant_log[i + 2];
      end
      if (granted >= 0) begin
        order.push_back(granted);
      end else if (order.size() > 0 && i + 4 < grant_log.size()) begin
        fail($sformatf("%s: cycle without a grant under full load", name));
      end
    end
    if (order.size() < 10 * requesters) begin
      fail($sformatf("%s: only %0d grants logged", name, order.size()));
    end
    for (int i = requesters; i < order.size(); i++) begin
      if (order[i] != order[i - requesters]) begin
        fail($sformatf("%s: grant %0d went to requester %0d, %0d grants after requester %0d", name, i, order[i],
                       requesters, order[i - requesters]));
        break;
      end
    end
    for (int i = 1; i < requesters; i++) begin
      for (int j = 0; j < i; j++) begin
        if (order[i] == order[j]) begin
          fail($sformatf("%s: requester %0d granted twice in one round", name, order[i]));
        end
      end
    end
    $display("%s: %0d grants, rotation %0d %0d %0d %0d %0d", name, order.size(), order[0], order[1], order[2],
             (requesters > 3) ? order[3] : -1, (requesters > 4) ? order[4] : -1);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    overflow_test = $test$plusargs("overflow");
    void'($urandom(seed));
    $display("bank fabric bench, seed %0d", seed);
    errors = 0;
    cycle = 0;
    latency_min = 1000;
    latency_max = 0;
    addr_high = 255;
    watch_bank = 0;
    logging = 1'b0;
    set_engines(0, 0, 7);
    reset_models();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Fill every bank through the write queues, two banks at a time
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        queue_write(b, a);
      end
    end
    drain(4000);
    if (writes_done != 2048) begin
      fail($sformatf("%0d writes done, expected 2048", writes_done));
    end

    // Latency of a lone read on every bank and engine
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 8; b++) begin
        directed_bank[e] = b;
        issue_percent[e] = 100;
        @(posedge clk);
        #1;
        issue_percent[e] = 0;
        drain(100);
        if (latency_last[e] != 6) begin
          fail($sformatf("engine %0d bank %0d read took %0d cycles", e, b, latency_last[e]));
        end
        directed_bank[e] = -1;
      end
    end
    $display("FIGURE fetch_latency_cycles %0d", latency_max);
    if (latency_min != 6 || latency_max != 6) begin
      fail($sformatf("lone reads took %0d to %0d cycles", latency_min, latency_max));
    end

    // Back-to-back reads of one engine across banks, no contention
    for (int e = 0; e < 4; e++) begin
      issue_percent[e] = 100;
      bank_low[e] = 0;
      bank_high[e] = 7;
      latency_max = 0;
      repeat (40) @(posedge clk);
      #1;
      issue_percent[e] = 0;
      drain(200);
      if (latency_max > 6 + 2) begin
        fail($sformatf("engine %0d alone saw %0d cycles", e, latency_max));
      end
    end

    // Random reads with contention, in order per engine
    set_engines(70, 0, 7);
    repeat (3000) @(posedge clk);
    #1;
    set_engines(100, 2, 3);
    repeat (1000) @(posedge clk);
    #1;
    set_engines(0, 0, 7);
    drain(2000);
    $display("random reads: returns %0d %0d %0d %0d, latency up to %0d", returns[0], returns[1], returns[2],
             returns[3], latency_max);

    // Writes on banks 0 to 3 while engines read banks 4 to 7
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 200; a++) begin
        queue_write(b, a);
      end
    end
    set_engines(80, 4, 7);
    repeat (1500) @(posedge clk);
    #1;
    set_engines(0, 0, 7);
    drain(2000);

    // Fairness: the write queue and four engines all on bank 5
    watch_bank = 5;
    addr_high = 127;
    for (int i = 0; i < 300; i++) begin
      queue_write(5, 128 + (i % 128));
    end
    for (int e = 0; e < 4; e++) begin
      directed_bank[e] = 5;
      issue_percent[e] = 100;
    end
    repeat (40) @(posedge clk);
    #1;
    logging = 1'b1;
    grant_log.delete();
    repeat (200) @(posedge clk);
    #1;
    logging = 1'b0;
    check_rotation("five requesters", 5);
    set_engines(0, 0, 7);
    for (int b = 0; b < 8; b++) begin
      write_addr_list[b].delete();
      write_data_list[b].delete();
    end
    drain(2000);

    // Fairness: engines 1 and 3 only
    directed_bank[1] = 5;
    issue_percent[1] = 100;
    directed_bank[3] = 5;
    issue_percent[3] = 100;
    repeat (40) @(posedge clk);
    #1;
    logging = 1'b1;
    grant_log.delete();
    repeat (100) @(posedge clk);
    #1;
    logging = 1'b0;
    check_rotation("two engines", 2);
    set_engines(0, 0, 7);
    drain(2000);
    addr_high = 255;

    // Core reset in mid-traffic, then a read on the first edge allowed
    set_engines(90, 0, 7);
    repeat (200) @(posedge clk);
    #1;
    rst_n = 1'b0;
    set_engines(0, 0, 7);
    reset_models();
    repeat (3) @(posedge clk);
    #1;
    if (hit_valid != 4'd0 || req_credit != 4'd0 || wq_grant != 8'd0) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;
    directed_bank[2] = 6;
    issue_percent[2] = 100;
    @(posedge clk);
    #1;
    issue_percent[2] = 0;
    drain(100);
    if (latency_last[2] != 6) begin
      fail($sformatf("first read after reset took %0d cycles", latency_last[2]));
    end

    // Credit misuse, for the queue assertion only
    if (overflow_test) begin
      ignore_credits = 1'b1;
      set_engines(0, 0, 7);
      directed_bank[0] = 1;
      directed_bank[1] = 1;
      directed_bank[2] = 1;
      issue_percent[0] = 100;
      issue_percent[1] = 100;
      issue_percent[2] = 100;
      repeat (40) @(posedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

// Hit writer and bank fabric together, read back through the engines' ports
//
// Each event is written through the real arbiters, and on the seal four
// engine models read every committed hit, starting on the edge that shows the
// seal. The release follows the last return.
`timescale 1ns/1ps

module spine_banks_tb;

  localparam int EVENTS = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         hit_a_valid = 1'b0;
  logic         hit_a_ready;
  logic [31:0]  hit_a_data = 32'd0;
  logic         hit_b_valid = 1'b0;
  logic         hit_b_ready;
  logic [31:0]  hit_b_data = 32'd0;
  logic [7:0]   wq_valid;
  logic [63:0]  wq_addr;
  logic [255:0] wq_data;
  logic [7:0]   wq_grant;
  logic         event_sealed;
  logic [7:0]   event_number;
  logic [71:0]  committed_count;
  logic [7:0]   bank_overflow;
  logic         writer_aligned;
  logic         event_release = 1'b0;
  logic [1:0]   dropped_hits_inc;
  logic [1:0]   discarded_words_inc;
  logic         marker_mismatch_inc;
  logic [3:0]   req_valid = 4'd0;
  logic [11:0]  req_bank = 12'd0;
  logic [31:0]  req_addr = 32'd0;
  logic [3:0]   req_credit;
  logic [3:0]   hit_valid;
  logic [127:0] hit_data;

  always #3.65 clk = ~clk;

  hit_writer u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .hit_a_valid         (hit_a_valid),
    .hit_a_ready         (hit_a_ready),
    .hit_a_data          (hit_a_data),
    .hit_b_valid         (hit_b_valid),
    .hit_b_ready         (hit_b_ready),
    .hit_b_data          (hit_b_data),
    .wq_valid            (wq_valid),
    .wq_addr             (wq_addr),
    .wq_data             (wq_data),
    .wq_grant            (wq_grant),
    .event_sealed        (event_sealed),
    .event_number        (event_number),
    .committed_count     (committed_count),
    .bank_overflow       (bank_overflow),
    .writer_aligned      (writer_aligned),
    .event_release       (event_release),
    .dropped_hits_inc    (dropped_hits_inc),
    .discarded_words_inc (discarded_words_inc),
    .marker_mismatch_inc (marker_mismatch_inc)
  );

  bank_fabric u_fabric (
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

  logic [31:0] a_words [$];
  logic [31:0] b_words [$];
  int          a_index;
  int          b_index;
  int          a_gap_percent;
  int          b_gap_percent;

  int          exp_count [EVENTS][8];
  logic [31:0] exp_mem [EVENTS][8][256];
  int          exp_head;
  int          build_count [8];

  int          credits [4];
  logic [2:0]  todo_bank [4][$];
  logic [7:0]  todo_addr [4][$];
  logic [31:0] pending_word [4][$];
  int          reads_done;
  int          first_return_wait;
  int          seal_cycle;
  bit          reading;
  bit          released;
  int          errors;
  int          cycle;

  task automatic fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] make_hit(int bank);
    logic [27:0] rest;
    rest = 28'($urandom);
    return {1'b0, 3'(bank), rest};
  endfunction

  task automatic add_event(int index, int count_a, int count_b);
    logic [31:0] words_a [$];
    logic [31:0] words_b [$];
    for (int b = 0; b < 8; b++) begin
      build_count[b] = 0;
    end
    for (int i = 0; i < count_a; i++) begin
      words_a.push_back(make_hit((i % 5 == 0) ? 6 : int'($urandom_range(7, 0))));
    end
    for (int i = 0; i < count_b; i++) begin
      words_b.push_back(make_hit((i % 5 == 0) ? 6 : int'($urandom_range(7, 0))));
    end
    for (int i = 0; i < count_a || i < count_b; i++) begin
      for (int s = 0; s < 2; s++) begin
        if ((s == 0 && i < count_a) || (s == 1 && i < count_b)) begin
          logic [31:0] word;
          int bank;
          word = (s == 0) ? words_a[i] : words_b[i];
          bank = int'(word[30:28]);
          exp_mem[index][bank][build_count[bank]] = word;
          build_count[bank]++;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      exp_count[index][b] = build_count[b];
    end
    foreach (words_a[i]) a_words.push_back(words_a[i]);
    foreach (words_b[i]) b_words.push_back(words_b[i]);
    a_words.push_back({1'b1, 23'd0, 8'(index + 1)});
    b_words.push_back({1'b1, 23'd0, 8'(index + 1)});
  endtask

  always @(posedge clk) begin
    bit a_taken;
    bit b_taken;
    cycle++;
    a_taken = hit_a_valid && hit_a_ready;
    b_taken = hit_b_valid && hit_b_ready;
    if (a_taken) a_index++;
    if (b_taken) b_index++;
    if (rst_n && (!hit_a_valid || a_taken)) begin
      if (a_index < a_words.size() && $urandom_range(99, 0) >= a_gap_percent) begin
        hit_a_valid <= 1'b1;
        hit_a_data <= a_words[a_index];
      end else begin
        hit_a_valid <= 1'b0;
      end
    end
    if (rst_n && (!hit_b_valid || b_taken)) begin
      if (b_index < b_words.size() && $urandom_range(99, 0) >= b_gap_percent) begin
        hit_b_valid <= 1'b1;
        hit_b_data <= b_words[b_index];
      end else begin
        hit_b_valid <= 1'b0;
      end
    end
    if (cycle % 50 == 0) begin
      a_gap_percent = int'($urandom_range(70, 0));
      b_gap_percent = int'($urandom_range(70, 0));
    end

    // Seal: plan the reads of every committed hit
    event_release <= 1'b0;
    if (!event_sealed) begin
      released = 1'b0;
    end
    if (event_sealed && !reading && !released) begin
      reading = 1'b1;
      seal_cycle = cycle;
      first_return_wait = 1;
      if (int'(event_number) != exp_head + 1) begin
        fail($sformatf("sealed event %0d, expected %0d", event_number, exp_head + 1));
      end
      for (int b = 0; b < 8; b++) begin
        if (int'(committed_count[9*b +: 9]) != exp_count[exp_head][b]) begin
          fail($sformatf("bank %0d committed %0d, expected %0d", b, committed_count[9*b +: 9],
                         exp_count[exp_head][b]));
        end
        for (int i = 0; i < exp_count[exp_head][b]; i++) begin
          todo_bank[b % 4].push_back(3'(b));
          todo_addr[b % 4].push_back(8'(i));
          pending_word[b % 4].push_back(exp_mem[exp_head][b][i]);
        end
      end
    end

    // Engines
    for (int e = 0; e < 4; e++) begin
      if (req_credit[e]) begin
        credits[e]++;
      end
      if (hit_valid[e]) begin
        logic [31:0] expected;
        if (first_return_wait == 1) begin
          if (cycle - seal_cycle != 6) begin
            fail($sformatf("first hit came %0d cycles after the seal", cycle - seal_cycle));
          end
          first_return_wait = 0;
        end
        expected = pending_word[e].pop_front();
        if (hit_data[32*e +: 32] !== expected) begin
          fail($sformatf("engine %0d got %h, expected %h", e, hit_data[32*e +: 32], expected));
        end
        reads_done++;
      end
      if (reading && credits[e] > 0 && todo_bank[e].size() != 0) begin
        req_valid[e] <= 1'b1;
        req_bank[3*e +: 3] <= todo_bank[e].pop_front();
        req_addr[8*e +: 8] <= todo_addr[e].pop_front();
        credits[e]--;
      end else begin
        req_valid[e] <= 1'b0;
      end
    end

    // Release after the last return
    if (reading && event_sealed) begin
      bit done;
      done = 1'b1;
      for (int e = 0; e < 4; e++) begin
        if (todo_bank[e].size() != 0 || pending_word[e].size() != 0) begin
          done = 1'b0;
        end
      end
      if (done) begin
        event_release <= 1'b1;
        exp_head++;
        reading = 1'b0;
        released = 1'b1;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("spine bench, seed %0d", seed);
    for (int e = 0; e < 4; e++) begin
      credits[e] = 8;
    end
    a_words.push_back({1'b1, 23'd0, 8'd0});
    b_words.push_back({1'b1, 23'd0, 8'd0});
    for (int i = 0; i < EVENTS; i++) begin
      add_event(i, int'($urandom_range(150, 0)), int'($urandom_range(150, 0)));
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (exp_head < EVENTS && cycle < 200000) begin
      @(posedge clk);
    end
    if (exp_head != EVENTS) begin
      fail($sformatf("only %0d of %0d events read back", exp_head, EVENTS));
    end
    $display("%0d events, %0d hits read back", exp_head, reads_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

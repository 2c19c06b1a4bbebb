// Unit testbench of the hit writer
//
// We build both streams' words and the expected bank contents of every stored
// event from the stream contents alone, then drive the streams with random
// gaps and grant the write queues at random, with long stalls that fill the
// queues. Each seal is checked against the next expected event.
`timescale 1ns/1ps

module hit_writer_tb;

  localparam int MAX_EVENTS = 64;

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

  always #3.65 clk = ~clk;

  hit_writer dut (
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

  // Stream contents
  logic [31:0] a_words [$];
  bit          a_hold [$];
  logic [31:0] b_words [$];
  bit          b_hold [$];
  int          a_index;
  int          b_index;

  // Expected events
  int          exp_number [MAX_EVENTS];
  int          exp_count [MAX_EVENTS][8];
  bit          exp_over [MAX_EVENTS][8];
  logic [31:0] exp_mem [MAX_EVENTS][8][256];
  int          exp_writes [MAX_EVENTS][8];
  int          exp_marker_a [MAX_EVENTS];
  int          exp_marker_b [MAX_EVENTS];
  int          exp_head;
  int          exp_tail;

  // Event under construction
  int          build_count [8];
  bit          build_over [8];
  logic [31:0] build_mem [8][256];

  // Totals since the last reset
  int          writes_expected [8];
  int          writes_seen [8];
  int          dropped_expected;
  int          dropped_seen;
  int          discarded_expected;
  int          discarded_seen;
  int          mismatch_expected;
  int          mismatch_seen;

  // Bank side
  logic [31:0] bank_mem [8][256];
  logic [7:0]  grant_enable = 8'd0;
  assign wq_grant = wq_valid & grant_enable;

  int          errors;
  int          cycle;
  int          a_gap_percent;
  int          b_gap_percent;
  int          grant_percent;
  int          stall_left;
  bit          force_flow;
  bit          drive_enable;
  bit          measuring;
  int          first_transfer;
  int          last_transfer;
  bit          a_held;
  bit          b_held;
  bit          seal_handled;
  int          release_wait;
  int          seal_wait;
  int          seals;

  task automatic fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] make_hit(int bank);
    logic [27:0] rest;
    rest = 28'($urandom);
    return {1'b0, 3'(bank), rest};
  endfunction

  function automatic logic [31:0] make_marker(int number);
    logic [22:0] ignored;
    ignored = 23'($urandom);
    return {1'b1, ignored, 8'(number)};
  endfunction

  function automatic int pick_bank(int mode, int position, int stream);
    case (mode)
      0: return int'($urandom_range(7, 0));
      1: return ($urandom_range(99, 0) < 70) ? 5 : int'($urandom_range(7, 0));
      2: return 3;
      4: return (position < 140) ? 3 : int'($urandom_range(7, 0));
      default: return (position + 4 * stream) % 8;
    endcase
  endfunction

  task automatic place(logic [31:0] word);
    int bank;
    bank = int'(word[30:28]);
    if (build_count[bank] < 256) begin
      build_mem[bank][build_count[bank]] = word;
      build_count[bank]++;
      writes_expected[bank]++;
    end else begin
      build_over[bank] = 1'b1;
      dropped_expected++;
    end
  endtask

  // Hits of one event in stream position order, then the markers
  task automatic add_event(int number_a, int number_b, int count_a, int count_b, int mode_a, int mode_b);
    logic [31:0] words_a [$];
    logic [31:0] words_b [$];
    bit          stored;
    stored = (number_a == number_b);
    for (int b = 0; b < 8; b++) begin
      build_count[b] = 0;
      build_over[b] = 1'b0;
    end
    for (int i = 0; i < count_a; i++) begin
      words_a.push_back(make_hit(pick_bank(mode_a, i, 0)));
    end
    for (int i = 0; i < count_b; i++) begin
      words_b.push_back(make_hit(pick_bank(mode_b, i, 1)));
    end
    for (int i = 0; i < count_a || i < count_b; i++) begin
      if (i < count_a) begin
        place(words_a[i]);
      end
      if (i < count_b) begin
        place(words_b[i]);
      end
    end
    foreach (words_a[i]) begin
      a_words.push_back(words_a[i]);
      a_hold.push_back(1'b0);
    end
    foreach (words_b[i]) begin
      b_words.push_back(words_b[i]);
      b_hold.push_back(1'b0);
    end
    a_words.push_back(make_marker(number_a));
    a_hold.push_back(stored);
    b_words.push_back(make_marker(number_b));
    b_hold.push_back(stored);
    if (stored) begin
      exp_number[exp_tail] = number_a;
      exp_marker_a[exp_tail] = a_words.size() - 1;
      exp_marker_b[exp_tail] = b_words.size() - 1;
      for (int b = 0; b < 8; b++) begin
        exp_count[exp_tail][b] = build_count[b];
        exp_over[exp_tail][b] = build_over[b];
        exp_writes[exp_tail][b] = writes_expected[b];
        for (int i = 0; i < build_count[b]; i++) begin
          exp_mem[exp_tail][b][i] = build_mem[b][i];
        end
      end
      exp_tail++;
    end else begin
      mismatch_expected++;
    end
  endtask

  task automatic add_junk(bit on_a, int count);
    for (int i = 0; i < count; i++) begin
      if (on_a) begin
        a_words.push_back(make_hit(int'($urandom_range(7, 0))));
        a_hold.push_back(1'b0);
      end else begin
        b_words.push_back(make_hit(int'($urandom_range(7, 0))));
        b_hold.push_back(1'b0);
      end
    end
    discarded_expected += count;
  endtask

  task automatic add_marker(bit on_a, int number);
    if (on_a) begin
      a_words.push_back(make_marker(number));
      a_hold.push_back(1'b0);
    end else begin
      b_words.push_back(make_marker(number));
      b_hold.push_back(1'b0);
    end
  endtask

  task automatic clear_lists();
    a_words.delete();
    a_hold.delete();
    b_words.delete();
    b_hold.delete();
    a_index = 0;
    b_index = 0;
    exp_head = 0;
    exp_tail = 0;
    for (int b = 0; b < 8; b++) begin
      writes_expected[b] = 0;
      writes_seen[b] = 0;
    end
    dropped_expected = 0;
    dropped_seen = 0;
    discarded_expected = 0;
    discarded_seen = 0;
    mismatch_expected = 0;
    mismatch_seen = 0;
  endtask

  // Stream drivers, bank grants and release
  always @(posedge clk) begin
    bit a_taken;
    bit b_taken;
    cycle++;
    a_taken = hit_a_valid && hit_a_ready;
    b_taken = hit_b_valid && hit_b_ready;

    if (!rst_n && (hit_a_ready || hit_b_ready)) begin
      fail("ready high in reset");
    end
    if (a_held && hit_a_ready) begin
      fail("stream A ready between its marker and the release");
    end
    if (b_held && hit_b_ready) begin
      fail("stream B ready between its marker and the release");
    end
    if (event_release) begin
      a_held = 1'b0;
      b_held = 1'b0;
    end

    if (measuring && ((a_taken && !hit_a_data[31]) || (b_taken && !hit_b_data[31]))) begin
      if (first_transfer < 0) begin
        first_transfer = cycle;
      end
      last_transfer = cycle;
    end
    if (a_taken) begin
      if (a_hold[a_index]) begin
        a_held = 1'b1;
      end
      a_index++;
    end
    if (b_taken) begin
      if (b_hold[b_index]) begin
        b_held = 1'b1;
      end
      b_index++;
    end

    if (!drive_enable) begin
      hit_a_valid <= 1'b0;
      hit_b_valid <= 1'b0;
    end
    if (drive_enable && (!hit_a_valid || a_taken)) begin
      if (a_index < a_words.size() && (force_flow || !rst_n || $urandom_range(99, 0) >= a_gap_percent)) begin
        hit_a_valid <= 1'b1;
        hit_a_data <= a_words[a_index];
      end else begin
        hit_a_valid <= 1'b0;
        hit_a_data <= 32'hDEAD_BEEF;
      end
    end
    if (drive_enable && (!hit_b_valid || b_taken)) begin
      if (b_index < b_words.size() && (force_flow || !rst_n || $urandom_range(99, 0) >= b_gap_percent)) begin
        hit_b_valid <= 1'b1;
        hit_b_data <= b_words[b_index];
      end else begin
        hit_b_valid <= 1'b0;
        hit_b_data <= 32'hDEAD_BEEF;
      end
    end

    // Bank writes
    for (int b = 0; b < 8; b++) begin
      if (wq_grant[b]) begin
        bank_mem[b][wq_addr[8*b +: 8]] = wq_data[32*b +: 32];
        writes_seen[b]++;
        if (wq_data[32*b + 28 +: 4] != 4'(b)) begin
          fail($sformatf("bank %0d written with bits 31:28 = %h", b, wq_data[32*b + 28 +: 4]));
        end
      end
    end
    if (force_flow) begin
      grant_enable <= 8'hFF;
    end else if (stall_left > 0) begin
      stall_left--;
      grant_enable <= 8'h00;
    end else begin
      logic [7:0] next_enable;
      for (int b = 0; b < 8; b++) begin
        next_enable[b] = ($urandom_range(99, 0) < grant_percent);
      end
      grant_enable <= next_enable;
      if ($urandom_range(999, 0) < 8) begin
        stall_left = int'($urandom_range(60, 10));
      end
    end

    // Counters
    if (rst_n) begin
      dropped_seen += int'(dropped_hits_inc);
      discarded_seen += int'(discarded_words_inc);
      mismatch_seen += int'(marker_mismatch_inc);
    end

    // Seal check
    event_release <= 1'b0;
    if (event_sealed && !seal_handled) begin
      seal_handled = 1'b1;
      seals++;
      if (exp_head >= exp_tail) begin
        fail("seal with no event expected");
      end else begin
        if (int'(event_number) != exp_number[exp_head] % 256) begin
          fail($sformatf("sealed event %0d, expected %0d", event_number, exp_number[exp_head] % 256));
        end
        if (wq_valid != 8'd0) begin
          fail("sealed with writes still queued");
        end
        for (int b = 0; b < 8; b++) begin
          if (int'(committed_count[9*b +: 9]) != exp_count[exp_head][b]) begin
            fail($sformatf("event %0d bank %0d committed %0d, expected %0d", exp_number[exp_head], b,
                           committed_count[9*b +: 9], exp_count[exp_head][b]));
          end
          if (bank_overflow[b] != exp_over[exp_head][b]) begin
            fail($sformatf("event %0d bank %0d overflow %0d, expected %0d", exp_number[exp_head], b,
                           bank_overflow[b], exp_over[exp_head][b]));
          end
          if (writes_seen[b] != exp_writes[exp_head][b]) begin
            fail($sformatf("event %0d bank %0d sealed after %0d writes, expected %0d", exp_number[exp_head], b,
                           writes_seen[b], exp_writes[exp_head][b]));
          end
          for (int i = 0; i < exp_count[exp_head][b]; i++) begin
            if (bank_mem[b][i] !== exp_mem[exp_head][b][i]) begin
              fail($sformatf("event %0d bank %0d address %0d holds %h, expected %h", exp_number[exp_head], b, i,
                             bank_mem[b][i], exp_mem[exp_head][b][i]));
            end
          end
        end
        exp_head++;
      end
      release_wait = int'($urandom_range(20, 0));
    end else if (event_sealed && seal_handled) begin
      if (wq_valid != 8'd0) begin
        fail("write queued while sealed");
      end
      if (release_wait == 0) begin
        event_release <= 1'b1;
        release_wait = -1;
      end else if (release_wait > 0) begin
        release_wait--;
      end
    end else if (!event_sealed) begin
      seal_handled = 1'b0;
    end

    // A seal that is due must not be late
    if (!event_sealed && exp_head < exp_tail && a_index > exp_marker_a[exp_head] && b_index > exp_marker_b[exp_head]) begin
      bit landed;
      landed = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (writes_seen[b] != exp_writes[exp_head][b]) begin
          landed = 1'b0;
        end
      end
      if (landed) begin
        seal_wait++;
        if (seal_wait > 6) begin
          fail($sformatf("event %0d not sealed 6 cycles after its writes landed", exp_number[exp_head]));
          seal_wait = -1000000;
        end
      end
    end else begin
      seal_wait = 0;
    end
  end

  // Nothing is queued while the writer aligns
  always @(posedge clk) begin
    if (rst_n && !writer_aligned && wq_valid != 8'd0) begin
      fail("write queued while aligning");
    end
  end

  task automatic wait_streams_done(int limit);
    int waited;
    waited = 0;
    while ((a_index < a_words.size() || b_index < b_words.size() || exp_head < exp_tail || event_sealed)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("streams stuck: A %0d of %0d, B %0d of %0d, events %0d of %0d", a_index, a_words.size(),
                     b_index, b_words.size(), exp_head, exp_tail));
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic check_counters(string phase);
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("%s: dropped hits %0d, expected %0d", phase, dropped_seen, dropped_expected));
    end
    if (discarded_seen != discarded_expected) begin
      fail($sformatf("%s: discarded words %0d, expected %0d", phase, discarded_seen, discarded_expected));
    end
    if (mismatch_seen != mismatch_expected) begin
      fail($sformatf("%s: marker mismatches %0d, expected %0d", phase, mismatch_seen, mismatch_expected));
    end
    $display("%s: %0d events sealed, dropped %0d, discarded %0d, mismatches %0d", phase, exp_head, dropped_seen,
             discarded_seen, mismatch_seen);
  endtask

  // The first word goes on the second edge after the reset release
  task automatic check_first_transfer();
    if (hit_a_ready || hit_b_ready || !hit_a_valid || !hit_b_valid) begin
      fail("ready high, or no word waiting, when reset is released");
    end
    @(posedge clk);
    #1;
    if (!hit_a_ready || !hit_b_ready) begin
      fail("ready low after the first edge after reset");
    end
    if (a_index != 0 || b_index != 0) begin
      fail("transfer before ready");
    end
    @(posedge clk);
    #1;
    if (a_index != 1 || b_index != 1) begin
      fail("no transfer in the first cycle that ready allows");
    end
  endtask

  // Cycles from the first to the last hit transfer of a 200 + 200 hit event
  // with no gaps and every write granted at once
  task automatic measure_flow(input int number, input int mode, output int cycles);
    force_flow = 1'b1;
    first_transfer = -1;
    last_transfer = 0;
    measuring = 1'b1;
    add_event(number, number, 200, 200, mode, mode);
    wait_streams_done(5000);
    measuring = 1'b0;
    force_flow = 1'b0;
    cycles = last_transfer - first_transfer + 1;
  endtask

  task automatic random_modes();
    int pick;
    pick = int'($urandom_range(6, 0));
    a_gap_percent = (pick == 0) ? 0 : (pick == 1) ? 80 : (pick == 2) ? 98 : int'($urandom_range(60, 0));
    pick = int'($urandom_range(6, 0));
    b_gap_percent = (pick == 0) ? 0 : (pick == 1) ? 80 : (pick == 2) ? 98 : int'($urandom_range(60, 0));
    pick = int'($urandom_range(3, 0));
    grant_percent = (pick == 0) ? 100 : (pick == 1) ? 15 : int'($urandom_range(100, 30));
  endtask

  // Mode changes while streams run
  always @(posedge clk) begin
    if (cycle % 97 == 0) begin
      random_modes();
    end
  end

  initial begin
    int seed;
    int number;
    int flow_cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("hit writer bench, seed %0d", seed);
    errors = 0;
    cycle = 0;
    random_modes();
    clear_lists();

    // Phase 1: reset, then alignment with stray hits and an older marker on B
    add_junk(1'b1, 3);
    add_marker(1'b1, 40);
    add_junk(1'b0, 5);
    add_marker(1'b0, 39);
    add_junk(1'b0, 2);
    add_marker(1'b0, 40);
    drive_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_first_transfer();

    // Phase 2: random events, gaps and queue stalls
    number = 41;
    for (int n = 0; n < 36; n++) begin
      int mode_a;
      int mode_b;
      mode_a = int'($urandom_range(3, 0));
      mode_b = (n % 3 == 0) ? mode_a : int'($urandom_range(3, 0));
      case (n % 6)
        0: add_event(number, number, int'($urandom_range(40, 0)), int'($urandom_range(40, 0)), mode_a, mode_b);
        1: add_event(number, number, 0, int'($urandom_range(12, 0)), mode_a, mode_b);
        2: add_event(number, number, int'($urandom_range(12, 0)), 0, mode_a, mode_b);
        3: add_event(number, number, 0, 0, mode_a, mode_b);
        default: add_event(number, number, int'($urandom_range(80, 1)), int'($urandom_range(80, 1)), mode_a, mode_b);
      endcase
      number = (number + 1) % 256;
    end

    // Phase 3: bank limit at 256, 257 and beyond
    add_event(number, number, 128, 128, 2, 2);
    number = (number + 1) % 256;
    add_event(number, number, 129, 128, 2, 2);
    number = (number + 1) % 256;
    add_event(number, number, 120, 180, 2, 2);
    number = (number + 1) % 256;
    add_event(number, number, 150, 150, 2, 2);
    number = (number + 1) % 256;
    add_event(number, number, 170, 160, 4, 4);
    number = (number + 1) % 256;

    // Phase 4: unequal markers, realignment of the older stream
    add_event(number, number + 1, 20, 17, 0, 0);
    add_junk(1'b1, 4);
    add_marker(1'b1, number + 1);
    number = (number + 2) % 256;
    add_event(number, number, 30, 30, 1, 0);
    number = (number + 1) % 256;
    add_event(number + 2, number, 9, 11, 0, 0);
    add_junk(1'b0, 6);
    add_marker(1'b0, number + 1);
    add_marker(1'b0, number + 2);
    number = (number + 3) % 256;
    add_event(number, number, 25, 3, 0, 0);
    number = (number + 1) % 256;

    // Phase 5: marker numbers that wrap
    add_event(254, 254, 0, 0, 0, 0);
    add_event(255, 2, 4, 4, 0, 0);
    add_junk(1'b1, 3);
    add_marker(1'b1, 0);
    add_marker(1'b1, 2);
    add_event(3, 3, 10, 10, 0, 0);
    wait_streams_done(60000);
    check_counters("random events");

    // Phase 6: throughput with both streams flowing, banks spread and random
    measure_flow(4, 3, flow_cycles);
    $display("FIGURE writer_hits_per_cycle %0.3f", 400.0 / real'(flow_cycles));
    if (flow_cycles > 202) begin
      fail($sformatf("400 hits on spread banks took %0d cycles", flow_cycles));
    end
    measure_flow(5, 0, flow_cycles);
    $display("FIGURE writer_random_bank_hits_per_cycle %0.3f", 400.0 / real'(flow_cycles));

    // Phase 7: core reset in mid-traffic, then alignment again
    clear_lists();
    add_event(6, 6, 200, 200, 0, 0);
    repeat (60) @(posedge clk);
    #1;
    rst_n = 1'b0;
    drive_enable = 1'b0;
    hit_a_valid = 1'b0;
    hit_b_valid = 1'b0;
    event_release = 1'b0;
    a_held = 1'b0;
    b_held = 1'b0;
    seal_handled = 1'b0;
    clear_lists();
    add_junk(1'b1, 1);
    add_marker(1'b1, 9);
    add_junk(1'b0, 2);
    add_marker(1'b0, 9);
    add_event(10, 10, 33, 21, 0, 0);
    add_event(11, 11, 5, 40, 1, 1);
    @(posedge clk);
    #1;
    drive_enable = 1'b1;
    repeat (3) @(posedge clk);
    if (writer_aligned || event_sealed || wq_valid != 8'd0) begin
      fail("state left over in reset");
    end
    #1;
    rst_n = 1'b1;
    check_first_transfer();
    wait_streams_done(20000);
    check_counters("after reset");

    if (seals == 0) begin
      fail("no event sealed");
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

// Engine-level test of road_engine with stand-ins for the spine, dispatcher and merger
`timescale 1ns/1ps

module engine_tb;

  parameter int ROADS = 64;

  localparam int GROUPS = (ROADS + 3) / 4;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = !clk;

  // Engine ports
  logic         roi_valid = 1'b0;
  logic [6:0]   roi_seq = '0;
  logic [47:0]  roi_descriptor = '0;
  logic [8:0]   roi_count = '0;
  logic [3:0]   roi_status = '0;
  logic         roi_credit;
  logic         roi_idle;
  logic         req_valid;
  logic [2:0]   req_bank;
  logic [7:0]   req_addr;
  logic         req_credit = 1'b0;
  logic         hit_valid = 1'b0;
  logic [31:0]  hit_data = '0;
  logic         res_valid;
  logic [6:0]   res_seq;
  logic [127:0] res_record;
  logic         res_credit = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [63:0]  cfg_wdata = '0;
  logic         cfg_done;
  logic         cfg_refused;
  logic [63:0]  cfg_rdata;
  logic [3:0]   scan_out;

  road_engine #(
    .ROADS (ROADS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .roi_valid      (roi_valid),
    .roi_seq        (roi_seq),
    .roi_descriptor (roi_descriptor),
    .roi_count      (roi_count),
    .roi_status     (roi_status),
    .roi_credit     (roi_credit),
    .roi_idle       (roi_idle),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_credit     (req_credit),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .res_valid      (res_valid),
    .res_seq        (res_seq),
    .res_record     (res_record),
    .res_credit     (res_credit),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_refused    (cfg_refused),
    .cfg_rdata      (cfg_rdata)
  );

  // Bench state
  typedef struct {
    logic [47:0] descriptor;
    logic [6:0]  seq;
    logic [8:0]  count;
    logic [3:0]  status;
  } roi_t;

  logic [31:0] bank_mem [8][256];
  logic [63:0] table_mem [256];

  roi_t        dispatch_queue [$];
  roi_t        expect_queue [$];

  int          cycle = 0;
  int          errors = 0;
  int          records = 0;
  int          last_progress = 0;
  logic [6:0]  next_seq = '0;

  int          grant_percent = 100;
  int          dispatch_gap_percent = 0;
  int          credit_delay_max = 0;

  int          roi_credits = 0;
  int          dispatch_cycle [128];
  int          credit_cycles [$];
  int          record_cycles [$];
  int          latency_last = 0;
  int          hits_seen = 0;
  int          in_flight = 0;
  int          last_dispatch = 0;
  int          in_flight_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference road finding
  function automatic logic [127:0] model_record(roi_t roi);
    logic [7:0]  mask [128];
    logic        taken [128];
    int          score [128];
    int          bank;
    int          start;
    int          offset;
    logic [31:0] word;
    logic [63:0] entry;
    int          layer;
    int          z_offset;
    int          best;
    int          best_score;
    logic [6:0]  slot_road [4];
    logic [7:0]  slot_mask [4];
    logic [3:0]  slot_score [4];
    logic [127:0] record;

    bank = int'(roi.descriptor[30:28]);
    start = int'(roi.descriptor[27:20]);
    offset = int'($signed(roi.descriptor[11:2]));
    for (int r = 0; r < 128; r++) begin
      mask[r] = '0;
      taken[r] = 1'b0;
    end

    for (int h = 0; h < int'(roi.count); h++) begin
      word = bank_mem[bank][start + h];
      layer = int'(word[27:25]);
      entry = table_mem[word[27:20]];
      z_offset = int'(word[19:8]) + offset;
      if (entry[38] && z_offset >= int'(entry[23:12]) && z_offset <= int'(entry[11:0])) begin
        for (int r = int'(entry[37:31]); r <= int'(entry[30:24]); r++) begin
          if (r < ROADS) begin
            mask[r][layer] = 1'b1;
          end
        end
      end
    end

    for (int r = 0; r < 128; r++) begin
      score[r] = $countones(mask[r]);
    end

    for (int s = 0; s < 4; s++) begin
      best = -1;
      best_score = 0;
      for (int r = 0; r < ROADS; r++) begin
        if (!taken[r] && score[r] > best_score) begin
          best = r;
          best_score = score[r];
        end
      end
      if (best >= 0) begin
        taken[best] = 1'b1;
        slot_road[s] = 7'(best);
        slot_mask[s] = mask[best];
        slot_score[s] = 4'(best_score);
      end else begin
        slot_road[s] = '0;
        slot_mask[s] = '0;
        slot_score[s] = '0;
      end
    end

    record[127:80] = roi.descriptor;
    record[79:76] = roi.status;
    record[75:72] = slot_score[0];
    record[71:68] = slot_score[1];
    record[67:64] = slot_score[2];
    record[63:60] = slot_score[3];
    record[59:45] = {slot_road[0], slot_mask[0]};
    record[44:30] = {slot_road[1], slot_mask[1]};
    record[29:15] = {slot_road[2], slot_mask[2]};
    record[14:0] = {slot_road[3], slot_mask[3]};
    return record;
  endfunction

  // Test data
  task automatic fill_banks();
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        logic [11:0] z;
        case ($urandom_range(9))
          0: z = 12'($urandom_range(40));
          1: z = 12'(4095 - $urandom_range(40));
          default: z = 12'($urandom_range(4095));
        endcase
        bank_mem[b][a] = {1'b0, 3'(b), 3'($urandom_range(7)), 5'($urandom_range(31)), z, 8'($urandom_range(255))};
      end
    end
  endtask

  function automatic logic [63:0] random_entry();
    logic [63:0] entry;
    int first;
    int last;
    int low;
    int high;
    first = $urandom_range(ROADS + 8);
    last = first + $urandom_range(12);
    if ($urandom_range(9) == 0) begin
      last = first - 1 - $urandom_range(3);
      if (last < 0) begin
        last = 0;
        first = 5;
      end
    end
    if (last > 127) begin
      last = 127;
    end
    low = $urandom_range(4095);
    high = low + $urandom_range(2500);
    if (high > 4095) begin
      high = 4095;
    end
    if ($urandom_range(19) == 0) begin
      low = 0;
      high = 4095;
    end
    entry[63:39] = 25'($urandom());
    entry[38] = $urandom_range(99) < 88;
    entry[37:31] = 7'(first);
    entry[30:24] = 7'(last);
    entry[23:12] = 12'(low);
    entry[11:0] = 12'(high);
    return entry;
  endfunction

  function automatic roi_t random_roi(int count);
    roi_t roi;
    int start;
    int field_count;
    start = $urandom_range(256 - count);
    field_count = count;
    roi.status = 4'd0;
    if ($urandom_range(5) == 0) begin
      field_count = count + $urandom_range(255 - count);
      roi.status[0] = field_count != count;
    end
    if ($urandom_range(7) == 0) begin
      roi.status[3] = 1'b1;
    end
    roi.descriptor[47:40] = 8'($urandom());
    roi.descriptor[39:32] = 8'($urandom());
    roi.descriptor[31] = 1'($urandom());
    roi.descriptor[30:28] = 3'($urandom());
    roi.descriptor[27:20] = 8'(start);
    roi.descriptor[19:12] = 8'(field_count);
    roi.descriptor[11:2] = 10'($urandom());
    roi.descriptor[1:0] = 2'($urandom());
    roi.count = 9'(count);
    roi.seq = next_seq;
    next_seq = next_seq + 7'd1;
    return roi;
  endfunction

  function automatic int random_count();
    case ($urandom_range(9))
      0, 1, 2: return 1 + $urandom_range(7);
      3, 4, 5, 6: return 8 + $urandom_range(72);
      7: return 256;
      default: return 81 + $urandom_range(175);
    endcase
  endfunction

  // Hits on the window ends: z sits on an end of its entry's window, or one
  // step inside or outside, once the given offset is added
  task automatic place_edge_hits(int bank, int offset);
    for (int a = 0; a < 256; a++) begin
      logic [63:0] entry;
      int          z;
      entry = table_mem[bank_mem[bank][a][27:20]];
      z = $urandom_range(1) ? int'(entry[23:12]) : int'(entry[11:0]);
      z = z + $urandom_range(2) - 1 - offset;
      if (z < 0) begin
        z = 0;
      end
      if (z > 4095) begin
        z = 4095;
      end
      bank_mem[bank][a][19:8] = 12'(z);
    end
  endtask

  function automatic roi_t edge_roi(int bank, int offset, int start, int count);
    roi_t roi;
    roi = random_roi(count);
    roi.descriptor[30:28] = 3'(bank);
    roi.descriptor[27:20] = 8'(start);
    roi.descriptor[11:2] = 10'(offset);
    return roi;
  endfunction

  task automatic queue_roi(roi_t roi);
    dispatch_queue.push_back(roi);
    expect_queue.push_back(roi);
  endtask

  // Dispatcher
  always @(posedge clk) begin
    if (!rst_n) begin
      roi_credits = 0;
      roi_valid <= 1'b0;
    end else begin
      if (roi_credit) begin
        roi_credits = roi_credits + 1;
        credit_cycles.push_back(cycle);
      end
      if (roi_credits > 1) begin
        $error("more than one RoI credit held");
        errors++;
      end
      if (roi_credits > 0 && dispatch_queue.size() > 0 && $urandom_range(99) >= dispatch_gap_percent) begin
        roi_t roi;
        roi = dispatch_queue.pop_front();
        roi_valid <= 1'b1;
        roi_seq <= roi.seq;
        roi_descriptor <= roi.descriptor;
        roi_count <= roi.count;
        roi_status <= roi.status;
        roi_credits = roi_credits - 1;
        dispatch_cycle[roi.seq] = cycle + 1;
        last_dispatch = cycle;
        in_flight++;
        if (in_flight > in_flight_max) begin
          in_flight_max = in_flight;
        end
      end else begin
        roi_valid <= 1'b0;
        roi_seq <= 7'($urandom());
        roi_descriptor <= {$urandom(), 16'($urandom())};
        roi_count <= 9'($urandom());
        roi_status <= 4'($urandom());
      end
    end
  end

  // Spine: request queue, bank grant, six-cycle return
  logic [10:0] request_queue [$];
  logic [2:0]  return_valid;
  logic [31:0] return_data [3];

  always @(posedge clk) begin
    if (!rst_n) begin
      request_queue.delete();
      return_valid <= '0;
      req_credit <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      logic        granted;
      logic [10:0] head;
      granted = 1'b0;
      head = '0;
      if (request_queue.size() > 0 && $urandom_range(99) < grant_percent) begin
        head = request_queue.pop_front();
        granted = 1'b1;
      end
      req_credit <= granted;
      return_valid <= {return_valid[1:0], granted};
      return_data[2] <= return_data[1];
      return_data[1] <= return_data[0];
      return_data[0] <= bank_mem[head[10:8]][head[7:0]];
      hit_valid <= return_valid[2];
      if (hit_valid) begin
        hits_seen++;
      end
      hit_data <= return_valid[2] ? return_data[2] : $urandom();
      if (req_valid) begin
        request_queue.push_back({req_bank, req_addr});
        if (request_queue.size() > 8) begin
          $error("request queue overflow: the engine ignored its credits");
          errors++;
        end
      end
    end
  end

  // Merger
  int credit_due = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
      credit_due = -1;
    end else begin
      res_credit <= cycle == credit_due;
      if (res_valid) begin
        roi_t        roi;
        logic [127:0] expected;
        if (credit_due >= cycle) begin
          $error("record sent without a record credit");
          errors++;
        end
        if (expect_queue.size() == 0) begin
          $error("unexpected record, seq %0d", res_seq);
          errors++;
        end else begin
          roi = expect_queue.pop_front();
          expected = model_record(roi);
          if (res_seq !== roi.seq || res_record !== expected) begin
            $error("record mismatch for seq %0d (got seq %0d)\n  got      %032h\n  expected %032h", roi.seq, res_seq, res_record, expected);
            errors++;
          end
          latency_last = cycle - dispatch_cycle[roi.seq];
        end
        records++;
        in_flight--;
        last_progress = cycle;
        record_cycles.push_back(cycle);
        credit_due = cycle + 1 + $urandom_range(credit_delay_max);
      end
    end
  end

  // Record hold: the result port keeps its record until the credit answers it
  logic         record_held = 1'b0;
  logic [6:0]   held_seq;
  logic [127:0] held_record;

  always @(posedge clk) begin
    if (!rst_n) begin
      record_held <= 1'b0;
    end else begin
      if (record_held && (res_seq !== held_seq || res_record !== held_record)) begin
        $error("res_seq or res_record changed before the record credit");
        errors++;
      end
      if (res_valid) begin
        record_held <= 1'b1;
        held_seq    <= res_seq;
        held_record <= res_record;
      end else if (res_credit) begin
        record_held <= 1'b0;
      end
    end
  end

  // Protocol watch
  always @(posedge clk) begin
    if (rst_n && hit_valid === 1'bx) begin
      $error("hit_valid unknown");
      errors++;
    end
    if (rst_n && $isunknown({res_valid, req_valid, roi_credit, roi_idle, cfg_done, cfg_refused})) begin
      $error("control output unknown");
      errors++;
    end
    // roi_idle follows an assignment two edges after it is driven
    if (rst_n && roi_idle && in_flight > 0 && cycle > last_dispatch + 2) begin
      $error("roi_idle high with %0d RoIs in the engine", in_flight);
      errors++;
    end
    if (scan_out !== 4'b0000) begin
      $error("scan_out not tied low");
      errors++;
    end
  end

  // Table access
  task automatic table_access(input logic write, input logic [7:0] addr, input logic [63:0] data,
                              output logic refused, output logic [63:0] rdata);
    int waited;
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'($urandom());
    cfg_addr <= 8'($urandom());
    cfg_wdata <= {$urandom(), $urandom()};
    waited = 0;
    while (!cfg_done) begin
      @(posedge clk);
      waited++;
      if (waited > 20) begin
        $error("no cfg_done");
        errors++;
        break;
      end
    end
    refused = cfg_refused;
    rdata = cfg_rdata;
  endtask

  task automatic load_table();
    logic        refused;
    logic [63:0] rdata;
    for (int a = 0; a < 256; a++) begin
      table_mem[a] = random_entry();
      table_access(1'b1, 8'(a), table_mem[a], refused, rdata);
      if (refused) begin
        $error("table write to %0d refused on an idle engine", a);
        errors++;
      end
    end
  endtask

  task automatic check_table(int entries);
    logic        refused;
    logic [63:0] rdata;
    for (int n = 0; n < entries; n++) begin
      int a;
      a = (n * 37) % 256;
      table_access(1'b0, 8'(a), '0, refused, rdata);
      if (refused !== 1'b0 || rdata !== table_mem[a]) begin
        $error("table read of %0d: refused %0d, got %016h, expected %016h", a, refused, rdata, table_mem[a]);
        errors++;
      end
    end
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while (expect_queue.size() > 0 || !roi_idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("engine did not drain: %0d records outstanding", expect_queue.size());
        errors++;
        break;
      end
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic reset_engine();
    $display("reset with %0d RoIs in the engine, %0d queued", in_flight, dispatch_queue.size());
    rst_n <= 1'b0;
    dispatch_queue.delete();
    expect_queue.delete();
    in_flight = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Steady-state spacing of a list of cycles: mean, least and most
  function automatic real spacing(int cycles [$], output int spacing_min, output int spacing_max);
    spacing_max = 0;
    spacing_min = 1 << 30;
    for (int i = 5; i < cycles.size() - 3; i++) begin
      int gap;
      gap = cycles[i] - cycles[i - 1];
      if (gap > spacing_max) begin
        spacing_max = gap;
      end
      if (gap < spacing_min) begin
        spacing_min = gap;
      end
    end
    return real'(cycles[cycles.size() - 4] - cycles[4]) / real'(cycles.size() - 8);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > 20000) begin
      $error("watchdog: no record for 20000 cycles");
      $fatal(1, "ENGINE TEST FAIL");
    end
  end

  // Sequence
  int seed = 1;
  int sweep_counts [12] = '{1, 2, 4, 6, 8, 12, 16, 20, 24, 32, 64, 256};

  initial begin
    logic        refused;
    logic [63:0] rdata;
    int          spacing_min;
    int          spacing_max;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    $display("engine test: ROADS %0d, seed %0d", ROADS, seed);

    fill_banks();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Table load and read-back
    load_table();
    check_table(32);

    // Window ends, at offsets 0, -512 and 511
    place_edge_hits(0, 0);
    place_edge_hits(1, -512);
    place_edge_hits(2, 511);
    for (int quarter = 0; quarter < 4; quarter++) begin
      queue_roi(edge_roi(0, 0, 64 * quarter, 64));
      queue_roi(edge_roi(1, -512, 64 * quarter, 64));
      queue_roi(edge_roi(2, 511, 64 * quarter, 64));
    end
    drain(5000);

    // One 64-hit RoI alone
    queue_roi(random_roi(64));
    drain(2000);
    $display("latency: roi_valid sampled to res_valid sampled, 64 hits: %0d cycles (64 + ROADS/4 + %0d)", latency_last, latency_last - 64 - GROUPS);

    queue_roi(random_roi(1));
    drain(2000);
    $display("latency: roi_valid sampled to res_valid sampled, 1 hit: %0d cycles (1 + ROADS/4 + %0d)", latency_last, latency_last - 1 - GROUPS);

    // Back-to-back RoIs of one size, no contention: occupancy per RoI, from
    // the spacing of the RoI credits (one per RoI taken) and of the records
    foreach (sweep_counts[c]) begin
      int  count;
      real credit_mean;
      real record_mean;
      int  record_min;
      int  record_max;
      count = sweep_counts[c];
      credit_cycles.delete();
      record_cycles.delete();
      for (int n = 0; n < 20; n++) begin
        queue_roi(random_roi(count));
      end
      drain(20000);
      credit_mean = spacing(credit_cycles, spacing_min, spacing_max);
      record_mean = spacing(record_cycles, record_min, record_max);
      $display("occupancy, %0d-hit RoIs back to back: %0.1f cycles per RoI (%0d to %0d), records every %0.1f, limit %0.2f",
               count, credit_mean, spacing_min, spacing_max, record_mean, count + ROADS / 4.0);
      if (credit_mean > count + ROADS / 4.0 || record_mean > count + ROADS / 4.0) begin
        $error("occupancy over the limit");
        errors++;
      end
    end

    // Short RoIs of every size up to 24, back to back
    credit_cycles.delete();
    for (int count = 2; count <= 24; count++) begin
      for (int n = 0; n < 6; n++) begin
        queue_roi(random_roi(count));
      end
    end
    drain(20000);

    // Random sizes with contention and slow credits
    grant_percent = 60;
    dispatch_gap_percent = 30;
    credit_delay_max = 12;
    for (int n = 0; n < 250; n++) begin
      queue_roi(random_roi(random_count()));
      if (n % 50 == 49) begin
        grant_percent = 30 + $urandom_range(70);
        credit_delay_max = $urandom_range(40);
      end
    end

    // A table access on a busy engine is refused
    repeat (300) @(posedge clk);
    table_access(1'b1, 8'd7, ~table_mem[7], refused, rdata);
    if (!refused || roi_idle) begin
      $error("table write on a busy engine was not refused");
      errors++;
    end
    table_access(1'b0, 8'd9, '0, refused, rdata);
    if (!refused || rdata != 64'd0) begin
      $error("table read on a busy engine was not refused");
      errors++;
    end
    drain(200000);
    check_table(256);

    // New table, then more traffic
    grant_percent = 100;
    dispatch_gap_percent = 0;
    credit_delay_max = 0;
    load_table();
    for (int n = 0; n < 60; n++) begin
      queue_roi(random_roi(random_count()));
    end
    drain(100000);

    // Reset in mid-traffic, with one RoI being scored and the next half
    // binned, then a table read and an RoI on the first edges allowed
    grant_percent = 80;
    for (int n = 0; n < 40; n++) begin
      queue_roi(random_roi(n < 3 ? 256 : random_count()));
    end
    hits_seen = 0;
    while (hits_seen < 300 + $urandom_range(100)) begin
      @(posedge clk);
    end
    reset_engine();
    table_access(1'b0, 8'd77, '0, refused, rdata);
    if (refused !== 1'b0 || rdata !== table_mem[77]) begin
      $error("table read in the first cycle after reset: refused %0d, got %016h", refused, rdata);
      errors++;
    end
    grant_percent = 100;
    for (int n = 0; n < 12; n++) begin
      queue_roi(random_roi(n < 6 ? 256 : random_count()));
    end
    drain(100000);
    check_table(16);

    $display("records checked: %0d, at most %0d RoIs in the engine at once", records, in_flight_max);
    if (errors == 0) begin
      $display("ENGINE TEST PASS");
    end else begin
      $display("ENGINE TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  final begin
    if (errors != 0) begin
      $fatal(1, "ENGINE TEST FAIL");
    end
  end

endmodule

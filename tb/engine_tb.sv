// Testbench of road_engine alone, against stand-ins for its neighbours
`timescale 1ns / 1ps

module road_engine_tb;

  localparam int ROADS = 96;
  localparam int GROUPS = (ROADS + 3) / 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int HISTORY = 64;

  // Random numbers
  // A generator of our own gives the same traffic in every simulator.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed * 32'h9E37_79B9) ^ 32'h1234_5A5A;
      if (state == 0) begin
        state = 32'h1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int n);
      if (n <= 0) begin
        return 0;
      end
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Ports
  logic         clk;
  logic         rst_n;
  logic         roi_valid;
  logic [6:0]   roi_seq;
  logic [47:0]  roi_descriptor;
  logic [8:0]   roi_count;
  logic [3:0]   roi_status;
  logic         roi_credit;
  logic         roi_idle;
  logic         req_valid;
  logic [2:0]   req_bank;
  logic [7:0]   req_addr;
  logic         req_credit;
  logic         hit_valid;
  logic [31:0]  hit_data;
  logic         res_valid;
  logic [6:0]   res_seq;
  logic [127:0] res_record;
  logic         res_credit;
  logic         cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic         cfg_done;
  logic         cfg_refused;
  logic [63:0]  cfg_rdata;
  logic [3:0]   scan_out;

  road_engine dut (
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

  // Run settings
  string        test_name;
  int unsigned  seed;
  real          period_ns;
  longint       watchdog_edges;
  random_source random;
  random_source noise;
  int           errors;

  // RoIs as the dispatcher stand-in sends them
  typedef struct {
    logic [47:0]  descriptor;
    logic [6:0]   seq;
    logic [8:0]   count;
    logic [3:0]   status;
    logic [127:0] record;
    int           gap;
    longint       sample_edge;
  } roi_item_t;

  typedef struct {
    logic [2:0] bank;
    logic [7:0] addr;
    longint     queued_edge;
  } request_t;

  typedef struct {
    longint      sample_edge;
    bit          write;
    logic [7:0]  addr;
    logic [63:0] data;
    bit          refused;
  } cfg_item_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [63:0] data;
    bit          with_roi;
  } cfg_request_t;

  // Bank and table models
  logic [31:0] bank_words [8][256];
  logic [63:0] table_model [256];
  bit          table_known [256];
  logic [63:0] table_other [256];
  bit          table_either [256];

  // Dispatcher stand-in
  roi_item_t   roi_queue [$];
  roi_item_t   roi_inside [$];
  roi_item_t   roi_driven;
  bit          roi_was_driven;
  int          dispatch_credit;
  int          owed_credits;
  int          dispatch_wait;
  logic [6:0]  next_seq;
  bit          roi_with_cfg;
  longint      credit_edges [$];

  // Spine stand-in
  request_t    spine_queue [$];
  logic [10:0] request_expect [$];
  bit          credit_at [longint];
  logic [31:0] hit_at [longint];
  int          grant_percent;

  // Data inputs keep their last value while their valid is low, as the top's
  // registers do, instead of taking noise
  bit          hold_idle_inputs;

  // Descriptors that the top's shared RoI bus carries to the other engines,
  // driven with roi_valid low in the workload run
  logic [67:0] bus_at [longint];

  // Merger stand-in
  int          records_seen;
  int          record_credits_sampled;
  longint      res_credit_step;
  bit          res_credit_was_driven;
  bit          hold_active;
  longint      hold_until;
  logic [6:0]  hold_seq;
  logic [127:0] hold_record;
  int          credit_delay_min;
  int          credit_delay_max;
  int          long_credit_percent;
  int          long_credit_max;
  int          records_total;

  // Table loader stand-in
  cfg_request_t cfg_requests [$];
  cfg_item_t   cfg_inflight [$];
  cfg_item_t   cfg_driven;
  bit          cfg_was_driven;
  bit          cfg_busy;
  int          cfg_total;
  int          cfg_refusals;
  logic [63:0] cfg_last_rdata;
  bit          cfg_last_refused;

  // Port activity since reset, for roi_idle and refusals
  int          rois_total;
  int          credits_total;
  int          rois_at [HISTORY];
  int          credits_at [HISTORY];

  // Resets
  bit          reset_at_edge;
  int          reset_edges_left;
  longint      release_edge;
  longint      first_credit_edge;

  // Lone RoI timing
  bit          lone_watch;
  longint      lone_sample;
  longint      lone_credit;
  longint      lone_first_request;
  longint      lone_last_request;
  longint      lone_record;
  int          lone_requests;

  // Clock
  // The clock can be stopped low, for a reset that acts without any edge.
  bit     clock_running;
  longint edge_count;

  initial begin
    string text;
    period_ns = 7.30;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #(period_ns / 2.0);
      if (clock_running) begin
        clk = 1'b1;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Failures
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("[%0t] edge %0d BENCH FAIL: %s", $time, edge_count, text);
    end
  endfunction

  task automatic finish_run();
    $display("[%0t] %s: %0d records checked, %0d table accesses (%0d refused), %0d edges, %0d errors",
             $time, test_name, records_total, cfg_total, cfg_refusals, edge_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_edges) begin
        fail($sformatf("watchdog: %s still running after %0d edges", test_name, edge_count));
        finish_run();
      end
      if (errors > 40) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  // Road finding
  // Written from the interface's rules: window on the offset z with no wrap,
  // roads from first to last below ROADS, best four by score then road index.
  function automatic logic [127:0] expected_record(logic [47:0] descriptor, logic [8:0] count,
                                                   logic [3:0] status);
    logic [7:0] mask [ROADS];
    bit         taken [ROADS];
    logic [6:0] road [4];
    logic [7:0] road_mask [4];
    logic [3:0] score [4];
    int         bank;
    int         start;
    int         offset;
    bank = int'(descriptor[30:28]);
    start = int'(descriptor[27:20]);
    offset = int'($signed(descriptor[11:2]));
    for (int r = 0; r < ROADS; r++) begin
      mask[r] = '0;
      taken[r] = 0;
    end
    for (int i = 0; i < int'(count); i++) begin
      logic [31:0] hit;
      logic [63:0] entry;
      int layer;
      int z;
      hit = bank_words[bank][start + i];
      entry = table_model[hit[27:20]];
      if (!table_known[hit[27:20]] || table_either[hit[27:20]]) begin
        fail($sformatf("bench setup: hit %08h uses table entry %02h, which is not known", hit,
                       hit[27:20]));
      end
      layer = int'(hit[27:25]);
      z = int'(hit[19:8]) + offset;
      if (entry[38] && z >= int'(entry[23:12]) && z <= int'(entry[11:0])) begin
        for (int r = int'(entry[37:31]); r <= int'(entry[30:24]) && r < ROADS; r++) begin
          mask[r][layer] = 1'b1;
        end
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      int best;
      int best_score;
      best = -1;
      best_score = 0;
      for (int r = 0; r < ROADS; r++) begin
        if (!taken[r] && $countones(mask[r]) > best_score) begin
          best = r;
          best_score = $countones(mask[r]);
        end
      end
      if (best >= 0) begin
        taken[best] = 1;
        road[slot] = 7'(best);
        road_mask[slot] = mask[best];
        score[slot] = 4'(best_score);
      end else begin
        road[slot] = '0;
        road_mask[slot] = '0;
        score[slot] = '0;
      end
    end
    return {descriptor, status, score[0], score[1], score[2], score[3], road[0], road_mask[0],
            road[1], road_mask[1], road[2], road_mask[2], road[3], road_mask[3]};
  endfunction

  function automatic string describe(logic [127:0] record);
    string text;
    text = $sformatf("roi %02h bank %0d start %0d offset %0d status %04b |", record[119:112],
                     record[110:108], record[107:100], $signed(record[91:82]), record[79:76]);
    text = $sformatf("%s %0d:%02h/%0d %0d:%02h/%0d %0d:%02h/%0d %0d:%02h/%0d", text,
                     record[59:53], record[52:45], record[75:72], record[44:38], record[37:30],
                     record[71:68], record[29:23], record[22:15], record[67:64], record[14:8],
                     record[7:0], record[63:60]);
    return text;
  endfunction

  // Engine idle in the cycle after edge k, and roi_idle after edge k
  function automatic bit idle_in_cycle(longint k);
    return rois_at[k % HISTORY] == credits_at[(k + HISTORY - 1) % HISTORY];
  endfunction

  function automatic bit idle_expected(longint k);
    return idle_in_cycle(k - 1);
  endfunction

  // Stand-ins back to their reset state, as the top's own reset leaves them
  function automatic void clear_stand_ins();
    roi_inside.delete();
    roi_was_driven = 0;
    dispatch_credit = 0;
    owed_credits = 0;
    dispatch_wait = -1;
    credit_edges.delete();
    spine_queue.delete();
    request_expect.delete();
    credit_at.delete();
    hit_at.delete();
    records_seen = 0;
    record_credits_sampled = 0;
    res_credit_step = -1;
    res_credit_was_driven = 0;
    hold_active = 0;
    cfg_was_driven = 0;
    foreach (cfg_inflight[i]) begin
      // A write met by the reset may or may not have reached the table
      if (cfg_inflight[i].write && !cfg_inflight[i].refused) begin
        table_either[cfg_inflight[i].addr] = 1;
      end
    end
    cfg_inflight.delete();
    cfg_busy = 0;
    rois_total = 0;
    credits_total = 0;
    for (int i = 0; i < HISTORY; i++) begin
      rois_at[i] = 0;
      credits_at[i] = 0;
    end
    lone_watch = 0;
  endfunction

  task automatic check_reset_outputs(string when);
    if (roi_credit !== 1'b0 || roi_idle !== 1'b0 || req_valid !== 1'b0 || req_bank !== '0 ||
        req_addr !== '0 || res_valid !== 1'b0 || res_seq !== '0 || res_record !== '0 ||
        cfg_done !== 1'b0 || cfg_refused !== 1'b0 || cfg_rdata !== '0 || scan_out !== '0) begin
      fail($sformatf("%s: outputs must be 0: roi_credit %b roi_idle %b req %b %h %h res %b %h %h cfg %b %b %h",
                     when, roi_credit, roi_idle, req_valid, req_bank, req_addr, res_valid,
                     res_seq, res_record, cfg_done, cfg_refused, cfg_rdata));
    end
  endtask

  // Inputs sampled on edge k
  function automatic void take_inputs(longint k);
    if (!reset_at_edge) begin
      if (roi_was_driven) begin
        roi_driven.sample_edge = k;
        roi_inside.push_back(roi_driven);
        rois_total++;
        owed_credits++;
        for (int i = 0; i < int'(roi_driven.count); i++) begin
          request_expect.push_back({roi_driven.descriptor[30:28],
                                    8'(roi_driven.descriptor[27:20] + i)});
        end
        if (lone_watch) begin
          lone_sample = k;
        end
      end
      if (res_credit_was_driven) begin
        credits_total++;
        record_credits_sampled++;
      end
    end
    rois_at[k % HISTORY] = rois_total;
    credits_at[k % HISTORY] = credits_total;
    if (!reset_at_edge && cfg_was_driven) begin
      cfg_driven.sample_edge = k;
      cfg_driven.refused = !idle_in_cycle(k);
      if (cfg_driven.write && !cfg_driven.refused) begin
        table_model[cfg_driven.addr] = cfg_driven.data;
        table_known[cfg_driven.addr] = 1;
        table_either[cfg_driven.addr] = 0;
      end
      cfg_inflight.push_back(cfg_driven);
    end
    roi_was_driven = 0;
    res_credit_was_driven = 0;
    cfg_was_driven = 0;
  endfunction

  // Outputs after edge k, against the stand-ins
  function automatic void check_outputs(longint k);
    bit done_expected;

    if ($isunknown({roi_credit, roi_idle, req_valid, res_valid, cfg_done, cfg_refused})) begin
      fail("unknown value on a control output after reset");
    end
    // In functional mode scan_out is 0 in the RTL, while the netlists carry chain data
    // on it. The build that also runs on the netlists defines SCAN_OUT_FREE.
`ifndef SCAN_OUT_FREE
    if (scan_out !== 4'b0000) begin
      fail($sformatf("scan_out %b in functional mode", scan_out));
    end
`endif

    // RoI credits
    if (k == first_credit_edge && roi_credit !== 1'b1) begin
      fail("no roi_credit on the first edge after reset");
    end
    if (roi_credit === 1'b1) begin
      if (owed_credits == 0) begin
        fail("roi_credit with no RoI taken from the slot");
      end else begin
        owed_credits--;
        dispatch_credit++;
        credit_edges.push_back(k);
        if (dispatch_credit > 1) begin
          fail("a second roi_credit while the dispatcher still holds one");
        end
        if (lone_watch && lone_sample >= 0 && lone_credit < 0) begin
          lone_credit = k;
        end
      end
    end

    // Requests
    if (req_valid === 1'b1) begin
      if (spine_queue.size() >= QUEUE_DEPTH) begin
        fail("request without a credit: the request queue already holds eight");
      end
      if (request_expect.size() == 0) begin
        fail($sformatf("request for bank %0d address %0d with no hit left to read", req_bank,
                       req_addr));
      end else begin
        logic [10:0] wanted;
        wanted = request_expect.pop_front();
        if ({req_bank, req_addr} !== wanted) begin
          fail($sformatf("request for bank %0d address %0d, wanted bank %0d address %0d",
                         req_bank, req_addr, wanted[10:8], wanted[7:0]));
        end
      end
      spine_queue.push_back('{bank: req_bank, addr: req_addr, queued_edge: k + 1});
      if (lone_watch) begin
        if (lone_first_request < 0) begin
          lone_first_request = k;
        end
        lone_last_request = k;
        lone_requests++;
      end
    end

    // Records
    if (hold_active) begin
      if (res_seq !== hold_seq || res_record !== hold_record) begin
        fail($sformatf("res_seq/res_record changed before their res_credit: %h %h, held %h %h",
                       res_seq, res_record, hold_seq, hold_record));
      end
      if (k >= hold_until) begin
        hold_active = 0;
      end
    end
    if (res_valid === 1'b1) begin
      if (records_seen >= 1 + record_credits_sampled) begin
        fail("res_valid without a record credit");
      end
      records_seen++;
      records_total++;
      if (roi_inside.size() == 0) begin
        fail($sformatf("record seq %0d with no RoI in the engine: %s", res_seq,
                       describe(res_record)));
      end else begin
        roi_item_t roi;
        roi = roi_inside.pop_front();
        if (res_seq !== roi.seq || res_record !== roi.record) begin
          fail($sformatf("record differs\n    got    seq %0d %032h  %s\n    wanted seq %0d %032h  %s",
                         res_seq, res_record, describe(res_record), roi.seq, roi.record,
                         describe(roi.record)));
        end
        if (lone_watch && lone_record < 0) begin
          lone_record = k;
        end
      end
      hold_active = 1;
      hold_seq = res_seq;
      hold_record = res_record;
      res_credit_step = k + random.range(credit_delay_min, credit_delay_max);
      if (random.chance(long_credit_percent)) begin
        res_credit_step = k + random.range(credit_delay_max, long_credit_max);
      end
      hold_until = res_credit_step + 1;
    end

    // Table accesses, answered on the third edge after cfg_valid is sampled
    done_expected = cfg_inflight.size() > 0 && cfg_inflight[0].sample_edge + 3 == k;
    if (cfg_done !== done_expected) begin
      fail($sformatf("cfg_done %b, wanted %b", cfg_done, done_expected));
    end
    if (done_expected) begin
      cfg_item_t access;
      logic [63:0] wanted;
      access = cfg_inflight.pop_front();
      cfg_total++;
      if (access.refused) begin
        cfg_refusals++;
      end
      wanted = (!access.write && !access.refused) ? table_model[access.addr] : 64'd0;
      if (cfg_refused !== access.refused) begin
        fail($sformatf("cfg_refused %b for a %s of entry %02h, wanted %b", cfg_refused,
                       access.write ? "write" : "read", access.addr, access.refused));
      end
      if (!access.write && !access.refused && table_either[access.addr] &&
          cfg_rdata === table_other[access.addr]) begin
        // The write met by a reset did not happen, which the interface leaves open
        wanted = table_other[access.addr];
        table_model[access.addr] = wanted;
      end
      if (!access.write && !access.refused) begin
        table_either[access.addr] = 0;
      end
      if (cfg_rdata !== wanted) begin
        fail($sformatf("cfg_rdata %016h for a %s of entry %02h, wanted %016h", cfg_rdata,
                       access.write ? "write" : "read", access.addr, wanted));
      end
      cfg_last_rdata = cfg_rdata;
      cfg_last_refused = cfg_refused;
      if (cfg_inflight.size() == 0) begin
        cfg_busy = 0;
      end
    end

    // Idle
    if (roi_idle !== idle_expected(k)) begin
      fail($sformatf("roi_idle %b, wanted %b", roi_idle, idle_expected(k)));
    end
  endfunction

  // The next three descriptors of the top's workload, which go to engines 1 to
  // 3 about 16 cycles apart
  function automatic void schedule_bus(longint k, logic [47:0] descriptor);
    for (int other = 1; other < 4; other++) begin
      int number;
      int offset;
      int spare;
      logic [47:0] shown;
      number = int'(descriptor[39:32]) + other;
      offset = standard_offset();
      spare = random.below(4);
      shown = {8'h20, 8'(number), number == 127, 3'(number % 8), 8'd0, 8'd64, 10'(offset),
               2'(spare)};
      bus_at[k + 16 * other] = {7'(number), shown, 9'd64, 4'd0};
    end
  endfunction

  // Inputs for edge k + 1
  function automatic void drive_inputs(longint k);
    // Spine: the head of the request queue is granted in this cycle
    if (spine_queue.size() > 0 && spine_queue[0].queued_edge <= k &&
        random.chance(grant_percent)) begin
      request_t granted;
      granted = spine_queue.pop_front();
      credit_at[k + 1] = 1;
      hit_at[k + 4] = bank_words[granted.bank][granted.addr];
    end
    req_credit = credit_at.exists(k);
    if (credit_at.exists(k)) begin
      credit_at.delete(k);
    end
    hit_valid = hit_at.exists(k);
    if (hit_at.exists(k)) begin
      hit_data = hit_at[k];
      hit_at.delete(k);
    end else if (!hold_idle_inputs) begin
      hit_data = noise.next();
    end

    // Merger
    res_credit = (res_credit_step == k);
    res_credit_was_driven = res_credit;

    // Table loader
    cfg_valid = 1'b0;
    if (!hold_idle_inputs) begin
      cfg_write = noise.chance(50);
      cfg_addr = 8'(noise.next());
      cfg_wdata = {noise.next(), noise.next()};
    end
    if (!cfg_busy && cfg_requests.size() > 0 &&
        (!cfg_requests[0].with_roi || (dispatch_credit > 0 && roi_queue.size() > 0))) begin
      cfg_request_t request;
      request = cfg_requests.pop_front();
      cfg_valid = 1'b1;
      cfg_write = request.write;
      cfg_addr = request.addr;
      cfg_wdata = request.data;
      cfg_driven = '{sample_edge: 0, write: request.write, addr: request.addr,
                     data: request.data, refused: 0};
      cfg_was_driven = 1;
      cfg_busy = 1;
      roi_with_cfg = request.with_roi;
    end

    // Dispatcher: an RoI only against a credit, and none while a table
    // access is on its way unless the run asks for both together
    roi_valid = 1'b0;
    if (bus_at.exists(k)) begin
      {roi_seq, roi_descriptor, roi_count, roi_status} = bus_at[k];
      bus_at.delete(k);
    end
    if (!hold_idle_inputs) begin
      roi_seq = 7'(noise.next());
      roi_descriptor = {noise.next(), noise.next()};
      roi_count = 9'(noise.next());
      roi_status = 4'(noise.next());
    end
    if (dispatch_credit > 0 && roi_queue.size() > 0 &&
        (!cfg_busy || roi_with_cfg)) begin
      if (roi_with_cfg) begin
        dispatch_wait = 0;
        roi_with_cfg = 0;
      end else if (dispatch_wait < 0) begin
        dispatch_wait = roi_queue[0].gap;
      end
      if (dispatch_wait == 0) begin
        roi_driven = roi_queue.pop_front();
        roi_driven.record = expected_record(roi_driven.descriptor, roi_driven.count,
                                            roi_driven.status);
        roi_valid = 1'b1;
        roi_seq = roi_driven.seq;
        roi_descriptor = roi_driven.descriptor;
        roi_count = roi_driven.count;
        roi_status = roi_driven.status;
        roi_was_driven = 1;
        dispatch_credit--;
        dispatch_wait = -1;
        if (hold_idle_inputs) begin
          schedule_bus(k, roi_driven.descriptor);
        end
      end else begin
        dispatch_wait--;
      end
    end
  endfunction

  // Junk on every input while the engine is in reset. On the last edge of
  // the reset every valid and credit input is high, and none may count.
  function automatic void drive_reset_junk(bit last);
    roi_valid = last || noise.chance(30);
    roi_seq = 7'(noise.next());
    roi_descriptor = {noise.next(), noise.next()};
    roi_count = 9'(noise.range(1, 256));
    roi_status = 4'(noise.next());
    req_credit = last || noise.chance(30);
    hit_valid = last || noise.chance(30);
    hit_data = noise.next();
    res_credit = last || noise.chance(30);
    cfg_valid = last || noise.chance(30);
    cfg_write = noise.chance(50);
    cfg_addr = 8'(noise.next());
    cfg_wdata = {noise.next(), noise.next()};
  endfunction

  function automatic void drive_idle();
    roi_valid = 1'b0;
    req_credit = 1'b0;
    hit_valid = 1'b0;
    res_credit = 1'b0;
    cfg_valid = 1'b0;
  endfunction

  function automatic void after_release(longint k);
    clear_stand_ins();
    release_edge = k;
    first_credit_edge = k + 1;
    owed_credits = 1;
  endfunction

  // One step per edge, 1 ns after it
  always @(posedge clk) begin
    edge_count++;
    reset_at_edge = !rst_n;
    #1;
    take_inputs(edge_count);
    if (!rst_n) begin
      check_reset_outputs("in reset");
      reset_edges_left--;
      if (reset_edges_left <= 0) begin
        drive_idle();
        rst_n = 1'b1;
        after_release(edge_count);
        drive_inputs(edge_count);
      end else if (hold_idle_inputs) begin
        drive_idle();
      end else begin
        drive_reset_junk(reset_edges_left == 1);
      end
    end else begin
      check_outputs(edge_count);
      drive_inputs(edge_count);
    end
  end

  // Scenario tasks
  task automatic wait_edges(int edges);
    repeat (edges) begin
      @(posedge clk);
    end
    #2;
  endtask

  // Asynchronous reset in the middle of a cycle, held for a number of edges
  task automatic reset_running(int edges, real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    #0.3;
    check_reset_outputs("at reset assertion");
    clear_stand_ins();
    first_credit_edge = -1;
    reset_edges_left = edges;
    wait (rst_n === 1'b1);
    #0.1;
  endtask

  // Asynchronous reset with the clock stopped, so no edge at all falls into it
  task automatic reset_stopped();
    wait (clk === 1'b0);
    clock_running = 0;
    drive_idle();
    #(2.0 * period_ns);
    rst_n = 1'b0;
    #0.3;
    check_reset_outputs("at reset assertion with the clock stopped");
    clear_stand_ins();
    #(3.0 * period_ns);
    rst_n = 1'b1;
    #(2.0 * period_ns);
    after_release(edge_count);
    clock_running = 1;
  endtask

  function automatic bit all_done();
    return roi_queue.size() == 0 && roi_inside.size() == 0 && !roi_was_driven &&
           cfg_requests.size() == 0 && !cfg_busy && !hold_active && res_credit_step < edge_count;
  endfunction

  task automatic wait_done(int limit, string what);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("%s: not finished after %0d edges (%0d RoIs waiting, %0d inside, %0d table accesses)",
                     what, limit, roi_queue.size(), roi_inside.size(), cfg_requests.size()));
      roi_queue.delete();
      cfg_requests.delete();
    end
    wait_edges(3);
  endtask

  // Bank contents, tables and RoIs
  function automatic logic [31:0] hit_word(int bank, int layer, int coarse, int z, int fine);
    return {1'b0, 3'(bank), 3'(layer), 5'(coarse), 12'(z), 8'(fine)};
  endfunction

  function automatic logic [63:0] table_entry(bit valid, int first, int last, int z_low, int z_high,
                                              logic [24:0] reserved);
    return {reserved, valid, 7'(first), 7'(last), 12'(z_low), 12'(z_high)};
  endfunction

  // Ranges are spread over every road group, with some past ROADS, some
  // empty and some starting above the last road
  function automatic logic [63:0] random_entry();
    int first;
    int last;
    int z_low;
    int z_high;
    case (random.below(10))
      0, 1, 2: begin
        first = random.below(ROADS);
        last = first + random.below(4);
      end
      3, 4: begin
        first = random.below(ROADS);
        last = first + random.range(4, 24);
      end
      5: begin
        first = random.below(16);
        last = random.range(70, 127);
      end
      6: begin
        first = random.range(ROADS - 12, ROADS + 4);
        last = random.range(ROADS - 1, 127);
      end
      7: begin
        first = random.range(10, 100);
        last = first - random.range(1, 10);
      end
      8: begin
        first = random.range(60, ROADS - 1);
        last = first;
      end
      default: begin
        first = random.range(ROADS, 127);
        last = random.range(first, 127);
      end
    endcase
    if (last > 127) begin
      last = 127;
    end
    if (last < 0) begin
      last = 0;
    end
    case (random.below(6))
      0, 1, 2: begin
        z_low = 0;
        z_high = 4095;
      end
      3: begin
        z_low = random.below(2048);
        z_high = z_low + random.range(0, 2047);
      end
      4: begin
        z_low = random.range(1000, 3000);
        z_high = z_low + random.range(0, 600);
      end
      default: begin
        z_high = random.below(4000);
        z_low = z_high + random.range(1, 90);
      end
    endcase
    return table_entry(random.chance(92), first, last, z_low, z_high, 25'(random.next()));
  endfunction

  task automatic cfg_write_entry(logic [7:0] addr, logic [63:0] entry);
    cfg_requests.push_back('{write: 1, addr: addr, data: entry, with_roi: 0});
  endtask

  task automatic cfg_read_entry(logic [7:0] addr);
    cfg_requests.push_back('{write: 0, addr: addr, data: {noise.next(), noise.next()}, with_roi: 0});
  endtask

  task automatic wait_cfg();
    int waited;
    waited = 0;
    while ((cfg_requests.size() > 0 || cfg_busy) && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
  endtask

  task automatic load_table();
    for (int address = 0; address < 256; address++) begin
      cfg_write_entry(8'(address), random_entry());
    end
    wait_cfg();
  endtask

  function automatic int random_z(logic [63:0] entry, int offset);
    int target;
    case (random.below(8))
      0: target = int'(entry[23:12]) - 1;
      1: target = int'(entry[23:12]);
      2: target = int'(entry[11:0]);
      3: target = int'(entry[11:0]) + 1;
      default: return random.below(4096);
    endcase
    target = target - offset;
    if (target < 0 || target > 4095) begin
      return random.below(4096);
    end
    return target;
  endfunction

  // Hits in every bank, each on a random table entry
  function automatic void fill_banks();
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address++) begin
        int layer;
        int coarse;
        layer = random.below(8);
        coarse = random.below(32);
        bank_words[bank][address] = hit_word(bank, layer, coarse,
                                             random_z(table_model[{3'(layer), 5'(coarse)}], 0),
                                             random.below(256));
      end
    end
  endfunction

  function automatic int random_offset();
    case (random.below(6))
      0: return -512;
      1: return 511;
      2: return random.range(-512, 511);
      default: return random.range(-8, 8);
    endcase
  endfunction

  // An RoI of count hits from start, as the dispatcher gives it: the
  // descriptor's own count may be larger when the range was clipped
  task automatic queue_roi(int bank, int start, int count, int offset, int gap);
    roi_item_t roi;
    bit clipped;
    clipped = random.chance(15);
    roi.descriptor = {8'(random.next()), 8'(random.next()), random.chance(20) ? 1'b1 : 1'b0,
                      3'(bank), 8'(start), clipped ? 8'(count + random.range(1, 9)) : 8'(count),
                      10'(offset), 2'(random.next())};
    roi.seq = next_seq;
    next_seq++;
    roi.count = 9'(count);
    roi.status = {random.chance(10) ? 1'b1 : 1'b0, 2'b00, clipped ? 1'b1 : 1'b0};
    roi.gap = gap;
    roi.record = '0;
    roi.sample_edge = -1;
    roi_queue.push_back(roi);
  endtask

  task automatic queue_random_roi(int count_max, int gap);
    int count;
    int start;
    count = random.range(1, count_max);
    if (count > 256) begin
      count = 256;
    end
    start = random.below(256 - count + 1);
    queue_roi(random.below(8), start, count, random_offset(), gap);
  endtask

  task automatic settings(int grant, int delay_min, int delay_max, int long_percent, int long_max);
    grant_percent = grant;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    long_credit_percent = long_percent;
    long_credit_max = long_max;
  endtask

  // Run table
  // Every entry written and read back, refusals on a busy engine at the
  // edges where it becomes busy and idle, and refused writes change nothing
  task automatic run_table();
    load_table();
    for (int address = 0; address < 256; address++) begin
      cfg_read_entry(8'(address));
    end
    wait_cfg();
    fill_banks();

    // Accesses while long RoIs are in the engine
    for (int i = 0; i < 6; i++) begin
      queue_roi(i, 0, 200, random_offset(), 0);
    end
    wait_edges(20);
    for (int i = 0; i < 30; i++) begin
      int address;
      address = random.below(256);
      cfg_write_entry(8'(address), random_entry());
      cfg_read_entry(8'(address));
      wait_edges(random.range(0, 40));
    end
    wait_done(20000, "table: accesses on a busy engine");
    for (int address = 0; address < 256; address++) begin
      cfg_read_entry(8'(address));
    end
    wait_cfg();

    // The edges around the last record credit and around an RoI's arrival
    for (int delay = 0; delay < 6; delay++) begin
      int seen;
      settings(100, 1, 1, 0, 0);
      seen = records_total;
      queue_roi(2, 10, 3, 0, 0);
      while (records_total == seen) begin
        wait_edges(1);
      end
      wait_edges(delay);
      cfg_write_entry(8'h33, random_entry());
      cfg_read_entry(8'h33);
      wait_done(2000, "table: access near the end of an RoI");
    end
    for (int i = 0; i < 4; i++) begin
      queue_roi(3, 20, 2, 0, 0);
      cfg_requests.push_back('{write: 1, addr: 8'h44, data: random_entry(), with_roi: 1});
      wait_done(2000, "table: access on the edge of an RoI");
      cfg_read_entry(8'h44);
      wait_cfg();
    end

    // RoIs over the new table
    for (int i = 0; i < 40; i++) begin
      queue_random_roi(40, random.below(3));
    end
    wait_done(20000, "table: RoIs after the changes");
  endtask

  // Run latency
  // Lone RoIs in an idle engine with every credit at hand follow the cycle
  // table: credit on edge 2, requests from edge 3, record sampled on N+G+20
  task automatic lone_roi(int count);
    lone_watch = 1;
    lone_sample = -1;
    lone_credit = -1;
    lone_first_request = -1;
    lone_last_request = -1;
    lone_record = -1;
    lone_requests = 0;
    queue_roi(random.below(8), random.below(256 - count + 1), count, random_offset(), 0);
    wait_done(2000, $sformatf("latency: RoI of %0d hits", count));
    lone_watch = 0;
    $display("lone RoI of %0d hits: credit %0d, requests %0d to %0d, record sampled %0d edges after roi_valid",
             count, lone_credit - lone_sample, lone_first_request - lone_sample,
             lone_last_request - lone_sample, lone_record + 1 - lone_sample);
    if (lone_credit - lone_sample != 2) begin
      fail($sformatf("roi_credit %0d edges after roi_valid was sampled, wanted 2",
                     lone_credit - lone_sample));
    end
    if (lone_first_request - lone_sample != 3 || lone_last_request - lone_sample != count + 2 ||
        lone_requests != count) begin
      fail($sformatf("requests on edges %0d to %0d (%0d of them), wanted 3 to %0d",
                     lone_first_request - lone_sample, lone_last_request - lone_sample,
                     lone_requests, count + 2));
    end
    if (lone_record + 1 - lone_sample != count + GROUPS + 20) begin
      fail($sformatf("res_valid sampled %0d edges after roi_valid, wanted N + G + 20 = %0d",
                     lone_record + 1 - lone_sample, count + GROUPS + 20));
    end
  endtask

  task automatic run_latency();
    int sizes [8];
    load_table();
    fill_banks();
    settings(100, 1, 1, 0, 0);
    sizes = '{1, 2, 5, 8, 31, 64, 255, 256};
    foreach (sizes[i]) begin
      lone_roi(sizes[i]);
    end
  endtask

  // Run back_to_back
  // RoIs of one size back to back, with prompt credits and no contention.
  // The engine may hold each for at most N + ROADS/4 cycles, and its steady
  // state is max(N, G, (N + G + 8) / 2), measured as the mean spacing of the
  // batch's roi_credit pulses. Single spacings alternate while the two
  // buffers take turns, so they are only printed.
  task automatic run_back_to_back();
    int sizes [11];
    load_table();
    fill_banks();
    settings(100, 1, 3, 0, 0);
    sizes = '{1, 2, 3, 4, 6, 8, 16, 20, 24, 31, 64};
    foreach (sizes[i]) begin
      int first;
      int limit;
      real steady;
      longint spent;
      string spacings;
      wait_done(5000, "back_to_back: before a batch");
      first = credit_edges.size();
      limit = sizes[i] + ROADS / 4;
      steady = real'(sizes[i] + GROUPS + 8) / 2.0;
      if (steady < real'(sizes[i])) begin
        steady = real'(sizes[i]);
      end
      if (steady < real'(GROUPS)) begin
        steady = real'(GROUPS);
      end
      for (int r = 0; r < 20; r++) begin
        queue_roi(random.below(8), random.below(256 - sizes[i] + 1), sizes[i], random_offset(), 0);
      end
      wait_done(20000, $sformatf("back_to_back: RoIs of %0d hits", sizes[i]));
      if (credit_edges.size() != first + 20) begin
        fail($sformatf("%0d roi_credit pulses for 20 RoIs", credit_edges.size() - first));
        continue;
      end
      spacings = "";
      for (int c = first + 1; c < first + 20; c++) begin
        spacings = $sformatf("%s %0d", spacings, credit_edges[c] - credit_edges[c - 1]);
      end
      spent = credit_edges[first + 19] - credit_edges[first];
      $display("RoIs of %0d hits: %0.2f cycles each (steady state %0.1f, limit %0d), spacings%s",
               sizes[i], real'(spent) / 19.0, steady, limit, spacings);
      if (sizes[i] == 64) begin
        $display("FIGURE occupancy_cycles %0.2f", real'(spent) / 19.0);
      end
      if (spent > 19 * limit || real'(spent) / 19.0 > steady) begin
        fail($sformatf("RoIs of %0d hits held the engine for %0.2f cycles each, steady state %0.1f, limit %0d",
                       sizes[i], real'(spent) / 19.0, steady, limit));
      end
    end
  endtask

  // Run random
  task automatic run_random();
    load_table();
    fill_banks();
    for (int phase = 0; phase < 12; phase++) begin
      settings(random.range(30, 100), 1, random.range(1, 12), random.range(0, 20),
               random.range(20, 90));
      for (int i = 0; i < 60; i++) begin
        int gap;
        gap = random.chance(70) ? 0 : random.range(1, 30);
        if (random.chance(10)) begin
          queue_random_roi(256, gap);
        end else if (random.chance(40)) begin
          queue_random_roi(6, gap);
        end else begin
          queue_random_roi(70, gap);
        end
      end
      for (int i = 0; i < 8; i++) begin
        wait_edges(random.range(50, 400));
        cfg_write_entry(8'(random.below(256)), random_entry());
      end
      wait_done(60000, $sformatf("random: phase %0d", phase));

      // A new table part, seen by the RoIs that follow
      for (int i = 0; i < 16; i++) begin
        cfg_write_entry(8'(random.below(256)), random_entry());
      end
      wait_cfg();
      fill_banks();
    end
  endtask

  // Run windows
  // Hits just inside and just outside both window ends, at offsets of 0,
  // -512 and 511, and offset sums below 0 and above 4095
  task automatic run_windows();
    int offsets [5];
    int address;
    offsets = '{0, -512, 511, -1, 1};
    for (int layer = 0; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 32; coarse++) begin
        int z_low;
        int z_high;
        int first;
        z_low = random.range(0, 1200);
        z_high = random.range(2900, 4095);
        if (coarse == 31) begin
          z_low = 0;
          z_high = 4095;
        end else if (coarse == 30) begin
          z_low = 0;
          z_high = 3583;
        end
        first = (4 * coarse + layer) % ROADS;
        table_model[{3'(layer), 5'(coarse)}] = '0;
        cfg_write_entry({3'(layer), 5'(coarse)},
                        table_entry(1, first, first + layer % 3, z_low, z_high, 25'(random.next())));
      end
    end
    wait_cfg();

    // One hit per RoI, each at a window end plus or minus one
    settings(100, 1, 2, 0, 0);
    address = 0;
    for (int i = 0; i < 160; i++) begin
      int layer;
      int coarse;
      int offset;
      int z;
      int end_z;
      logic [63:0] entry;
      layer = random.below(8);
      coarse = random.below(32);
      entry = table_model[{3'(layer), 5'(coarse)}];
      offset = offsets[i % 5];
      end_z = (i % 2) ? int'(entry[11:0]) : int'(entry[23:12]);
      z = end_z + ((i / 2) % 3) - 1 - offset;
      if (coarse == 31) begin
        z = (i % 2) ? 4095 : 0;
      end else if (coarse == 30) begin
        z = 4095;
      end
      if (z < 0) begin
        z = 0;
      end
      if (z > 4095) begin
        z = 4095;
      end
      bank_words[i % 8][address] = hit_word(i % 8, layer, coarse, z, random.below(256));
      queue_roi(i % 8, address, 1, offset, random.below(3));
      if (i % 8 == 7) begin
        address++;
      end
    end
    wait_done(30000, "windows: single hits");

    // Longer RoIs over the same hits
    for (int i = 0; i < 24; i++) begin
      queue_roi(i % 8, 0, address, offsets[i % 5], 0);
    end
    wait_done(30000, "windows: longer RoIs");
  endtask

  // Run resets
  // Resets in the middle of activity, each followed by a table read and an
  // RoI on the first edges that allow them, which would show stale state
  task automatic after_reset_check(string what);
    cfg_read_entry(8'h5A);
    for (int i = 0; i < 6; i++) begin
      queue_roi(i, random.below(200), random.range(1, 4), random_offset(), 0);
    end
    wait_done(3000, {"resets: traffic after ", what});
  endtask

  task automatic run_resets();
    load_table();
    fill_banks();

    // 1: records waiting for their credits, clock running, a short reset
    settings(100, 150, 150, 0, 0);
    for (int i = 0; i < 6; i++) begin
      queue_roi(i, 0, 12, random_offset(), 0);
    end
    while (!(hold_active && roi_inside.size() >= 3)) begin
      wait_edges(1);
    end
    wait_edges(40);
    reset_running(2, 2.5);
    settings(100, 1, 4, 0, 0);
    after_reset_check("a reset while a record waits for its credit");

    // 2: the same with the clock stopped, so no edge falls into the reset
    settings(100, 120, 120, 0, 0);
    for (int i = 0; i < 6; i++) begin
      queue_roi(7 - i, 100, 9, random_offset(), 0);
    end
    while (!(hold_active && roi_inside.size() >= 3)) begin
      wait_edges(1);
    end
    wait_edges(45);
    reset_stopped();
    settings(100, 1, 4, 0, 0);
    after_reset_check("a reset with the clock stopped while a record waits");

    // 3: a table write in flight, reset on each of the edges before its answer
    for (int delay = 0; delay < 3; delay++) begin
      logic [63:0] entry;
      entry = random_entry();
      table_other[8'h5A] = table_model[8'h5A];
      cfg_write_entry(8'h5A, entry);
      while (!cfg_busy) begin
        wait_edges(1);
      end
      wait_edges(delay);
      reset_running(3 + delay, 1.5 + delay);
      after_reset_check("a reset during a table write");
      cfg_write_entry(8'h5A, random_entry());
      wait_cfg();
    end

    // 4: a buffer being scored, with the next RoI binning into the other
    for (int step = 0; step < 4; step++) begin
      settings(100, 1, 3, 0, 0);
      for (int i = 0; i < 3; i++) begin
        queue_roi(random.below(8), random.below(100), 40, random_offset(), 0);
      end
      while (roi_inside.size() == 0 || roi_inside[0].sample_edge < 0) begin
        wait_edges(1);
      end
      wait_edges(40 + 13 + 5 * step);
      reset_running(4 + step, 3.0);
      after_reset_check("a reset during scoring");
    end

    // 5: resets with every RoI slot, request and record stage busy, at random times
    for (int round = 0; round < 6; round++) begin
      settings(random.range(40, 100), 1, random.range(2, 60), 10, 100);
      for (int i = 0; i < 12; i++) begin
        queue_random_roi(round % 2 ? 6 : 60, random.below(4));
      end
      wait_edges(random.range(30, 400));
      if (round % 3 == 2) begin
        reset_stopped();
      end else begin
        reset_running(random.range(1, 6), real'(random.range(1, 4)));
      end
      roi_queue.delete();
      settings(100, 1, 3, 0, 0);
      after_reset_check("a reset at a random time");
    end

    // Traffic of every kind after the last reset
    settings(70, 1, 20, 10, 60);
    for (int i = 0; i < 60; i++) begin
      queue_random_roi(80, random.below(3));
    end
    wait_done(30000, "resets: final traffic");
  endtask

  // Standard table and hits of the top-level testbench
  // Twelve entries: coarse 0 on every layer and coarse 1 on layers 0 to 3.
  // Entry 2 has an empty range and entry 7 is not valid.
  function automatic logic [63:0] standard_entry(int layer, int coarse);
    int index;
    int first;
    int last;
    int z_low;
    int z_high;
    index = 2 * layer + coarse;
    first = (index * 7) % 36;
    last = first + 3 + (index % 9);
    case (index % 4)
      0: begin
        z_low = 0;
        z_high = 4095;
      end
      1: begin
        z_low = 1000;
        z_high = 3000;
      end
      2: begin
        z_low = 0;
        z_high = 2047;
      end
      default: begin
        z_low = 2048;
        z_high = 4095;
      end
    endcase
    if (index == 2) begin
      first = 30;
      last = 20;
    end
    return table_entry(index != 7, first, last, z_low, z_high, 25'(index * 32'h0013_579B));
  endfunction

  function automatic bit standard_used(int layer, int coarse);
    return coarse == 0 || (coarse == 1 && layer < 4);
  endfunction

  function automatic int standard_z();
    case (random.below(10))
      0: return random.below(4);
      1: return 4095 - random.below(4);
      2: return 1000 + random.range(-3, 3);
      3: return 3000 + random.range(-3, 3);
      4: return 2047 + random.range(-2, 3);
      default: return random.below(4096);
    endcase
  endfunction

  // Drawn one field at a time, as argument order differs between simulators
  function automatic logic [31:0] standard_hit(int bank);
    int layer;
    int coarse;
    int z;
    layer = random.below(8);
    coarse = (layer < 4) ? random.below(2) : 0;
    z = standard_z();
    return hit_word(bank, layer, coarse, z, random.below(256));
  endfunction

  function automatic int standard_offset();
    case (random.below(5))
      0: return random.range(-512, -400);
      1: return random.range(400, 511);
      2: return random.range(-512, 511);
      default: return random.range(-20, 20);
    endcase
  endfunction

  // Run workload
  // One engine's share of the top's workload run, for the power figure. The
  // top's engine idles through bring-up, table load and event writes, then
  // takes 64-hit RoIs back to back with every grant at once and each record
  // credit 4 edges after res_valid. The idle stretch brings the run to the
  // top's 17350 edges, so that the rates and the power window match.
  task automatic run_workload();
    localparam int ROIS = 32;
    localparam int RESET_EDGES = 83;
    localparam int IDLE_EDGES = 15063;

    // The top holds its engines in reset for 83 edges with the clock running,
    // and every clock gate is open then
    hold_idle_inputs = 1;
    reset_running(RESET_EDGES, 1.0);
    for (int layer = 0; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 2; coarse++) begin
        if (standard_used(layer, coarse)) begin
          cfg_write_entry({3'(layer), 5'(coarse)}, standard_entry(layer, coarse));
        end
      end
    end
    wait_cfg();
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 64; address++) begin
        bank_words[bank][address] = standard_hit(bank);
      end
    end
    settings(100, 4, 4, 0, 0);
    wait_edges(IDLE_EDGES);

    // The top's engine 0 takes every fourth descriptor, and descriptor n reads
    // from word 0 of bank n mod 8, so its RoIs alternate between banks 0 and 4
    for (int i = 0; i < ROIS; i++) begin
      roi_item_t roi;
      int offset;
      int spare;
      offset = standard_offset();
      spare = random.below(4);
      roi.descriptor = {8'h20, 8'(4 * i), i == ROIS - 1, 3'((4 * i) % 8), 8'd0, 8'd64,
                        10'(offset), 2'(spare)};
      roi.seq = 7'(4 * i);
      roi.count = 9'd64;
      roi.status = 4'd0;
      roi.gap = 0;
      roi.record = '0;
      roi.sample_edge = -1;
      roi_queue.push_back(roi);
    end
    wait_done(5000, "workload: RoIs");
  endtask

  // Run selection
  initial begin
    errors = 0;
    hold_idle_inputs = 0;
    records_total = 0;
    cfg_total = 0;
    cfg_refusals = 0;
    clock_running = 0;
    next_seq = 0;
    roi_with_cfg = 0;
    roi_queue.delete();
    cfg_requests.delete();
    first_credit_edge = -1;
    reset_edges_left = 0;
    settings(100, 1, 4, 0, 0);
    for (int address = 0; address < 256; address++) begin
      table_model[address] = '0;
      table_known[address] = 0;
      table_other[address] = '0;
      table_either[address] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    noise = new(seed ^ 32'h0F0F_7777);
    watchdog_edges = 400000;
    clear_stand_ins();

    // Power-on reset with the clock stopped: the reset alone must clear the
    // engine, whatever state its registers start in
    rst_n = 1'b1;
    drive_idle();
    roi_seq = '0;
    roi_descriptor = '0;
    roi_count = '0;
    roi_status = '0;
    hit_data = '0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    #1;
    $display("road_engine_tb: test %s, seed %0d, clk period %0.3f ns, ROADS %0d", test_name, seed,
             period_ns, ROADS);
    rst_n = 1'b0;
    #0.3;
    check_reset_outputs("at power-on reset");
    #(2.0 * period_ns);
    rst_n = 1'b1;
    #(period_ns);
    after_release(0);
    clock_running = 1;
    wait_edges(4);

    case (test_name)
      "table": run_table();
      "latency": run_latency();
      "back_to_back": run_back_to_back();
      "random": run_random();
      "windows": run_windows();
      "resets": run_resets();
      "workload": run_workload();
      default: fail({"unknown test ", test_name});
    endcase
    wait_edges(50);
    if (!all_done()) begin
      fail("traffic left over at the end of the run");
    end
    if (test_name == "workload") begin
      $display("workload: %0d RoIs of 64 hits in %0d edges", rois_total, edge_count);
    end
    finish_run();
  end

endmodule

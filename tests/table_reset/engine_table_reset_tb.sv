// One road engine's pattern table through resets that meet a refused cfg write
`timescale 1ns / 1ps

module engine_table_reset_tb;

  parameter int ROADS = 48;
  parameter int TIMEOUT_EDGES = 200000;

  localparam real INPUT_DELAY = 1.0;
  localparam int  RESET_EDGES = 3;

  // Clock and reset
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  longint  edges;
  realtime last_rise;

  always @(posedge clk) begin
    edges++;
    last_rise = $realtime;
  end

  // Engine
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

  // Failures
  int errors;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // Stand-ins drop their valids as soon as the reset is asserted, and lose
  // whatever they had in flight
  typedef struct {
    logic [6:0]  seq;
    logic [47:0] descriptor;
  } roi_t;

  roi_t        records_expected [$];
  logic [10:0] request_queue [$];
  logic [31:0] hits_returning [$];
  longint      hits_due [$];
  int          roi_credits;
  longint      res_credit_edge = -1;

  always @(negedge rst_n) begin
    roi_valid = 1'b0;
    req_credit = 1'b0;
    hit_valid = 1'b0;
    res_credit = 1'b0;
    cfg_valid = 1'b0;
    records_expected.delete();
    request_queue.delete();
    hits_returning.delete();
    hits_due.delete();
    roi_credits = 0;
    res_credit_edge = -1;
  end

  // Dispatcher's RoI credits
  always @(posedge clk) begin
    if (!rst_n) begin
      roi_credits = 0;
    end else if (roi_credit) begin
      roi_credits++;
      if (roi_credits > 1) begin
        fail("more than one RoI credit held");
      end
    end
  end

  // Spine
  // A request queue of eight entries grants one request per cycle, and each
  // granted hit returns four cycles later.
  logic [31:0] bank_words [8][256];

  always @(posedge clk) begin
    logic        request;
    logic [10:0] request_word;
    logic        granted;
    logic [10:0] head;
    request = req_valid === 1'b1;
    request_word = {req_bank, req_addr};
    #(INPUT_DELAY);
    granted = 1'b0;
    if (rst_n) begin
      if (request) begin
        request_queue.push_back(request_word);
        if (request_queue.size() > 8) begin
          fail("request queue overflow: the engine ignored its request credits");
        end
      end
      if (request_queue.size() > 0) begin
        head = request_queue.pop_front();
        granted = 1'b1;
        hits_returning.push_back(bank_words[head[10:8]][head[7:0]]);
        hits_due.push_back(edges + 4);
      end
      req_credit = granted;
      if (hits_due.size() > 0 && hits_due[0] <= edges) begin
        void'(hits_due.pop_front());
        hit_valid = 1'b1;
        hit_data = hits_returning.pop_front();
      end else begin
        hit_valid = 1'b0;
        hit_data = $urandom();
      end
    end
  end

  // Merger, with one record credit
  int records;

  always @(posedge clk) begin
    logic         record;
    logic [6:0]   seq;
    logic [127:0] record_word;
    roi_t         roi;
    record = res_valid === 1'b1;
    seq = res_seq;
    record_word = res_record;
    #(INPUT_DELAY);
    if (rst_n) begin
      res_credit = edges == res_credit_edge;
      if (record) begin
        records++;
        if (records_expected.size() == 0) begin
          fail($sformatf("record of seq %0d with no RoI in the engine", seq));
        end else begin
          roi = records_expected.pop_front();
          if (seq !== roi.seq || record_word[127:80] !== roi.descriptor) begin
            fail($sformatf("record seq %0d descriptor %012h, wanted seq %0d descriptor %012h", seq,
                           record_word[127:80], roi.seq, roi.descriptor));
          end
        end
        res_credit_edge = edges + 2;
      end
    end
  end

  realtime credit_sampled = -1;

  always @(posedge clk) begin
    if (rst_n && res_credit === 1'b1) begin
      credit_sampled = $realtime;
    end
  end

  // cfg answers
  typedef struct {
    realtime at;
    logic    refused;
    logic [63:0] rdata;
  } answer_t;

  answer_t answers [$];

  always @(posedge clk) begin
    if (rst_n && cfg_done === 1'b1) begin
      answers.push_back('{$realtime, cfg_refused, cfg_rdata});
    end
  end

  // Table macro pins
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_din;

  assign pin_men  = dut.u_lookup.u_table.u_macro.A_MEN;
  assign pin_wen  = dut.u_lookup.u_table.u_macro.A_WEN;
  assign pin_ren  = dut.u_lookup.u_table.u_macro.A_REN;
  assign pin_addr = dut.u_lookup.u_table.u_macro.A_ADDR;
  assign pin_din  = dut.u_lookup.u_table.u_macro.A_DIN;

  function automatic logic [63:0] macro_word(logic [7:0] address);
    return dut.u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // Pin watch
  // A move is judged 1 ps later, once every process of its time step has run,
  // so it passes only if a rising clk edge came in that same time step.
  bit watching;
  int pin_moves;

  task automatic judge_move(string pin, logic [63:0] value);
    realtime moved;
    if (!watching) begin
      return;
    end
    moved = $realtime;
    fork
      begin
        #0.001;
        if (moved != last_rise) begin
          pin_moves++;
          $error("%s moved to %0h at %0.3f ns, between clk edges (last rising edge %0.3f ns, %0.3f ns before)",
                 pin, value, moved, last_rise, moved - last_rise);
        end
      end
    join_none
  endtask

  always @(pin_men) judge_move("A_MEN", 64'(pin_men));
  always @(pin_wen) judge_move("A_WEN", 64'(pin_wen));
  always @(pin_ren) judge_move("A_REN", 64'(pin_ren));
  always @(pin_addr) judge_move("A_ADDR", 64'(pin_addr));
  always @(pin_din) judge_move("A_DIN", pin_din);

  // Table contents
  // The road fields depend on the address and every range ends below road 48.
  // Bits 63:39 differ for every address, so no two entries are alike.
  logic [63:0] table_model [256];

  function automatic logic [63:0] table_value(int address);
    int first;
    first = (address * 7) % 40;
    return {25'(address * 40503 + 8'hA5), address % 16 != 7, 7'(first), 7'(first + address % 8),
            12'((address * 13) % 2048), 12'(2047 + (address * 29) % 2048)};
  endfunction

  function automatic logic [31:0] hit_word(int bank);
    return {1'b0, 3'(bank), 3'($urandom_range(7)), 5'($urandom_range(31)), 12'($urandom_range(4095)),
            8'($urandom_range(255))};
  endfunction

  // Main flow
  // The flow acts INPUT_DELAY after a rising edge, so what it drives is
  // sampled on the next edge.
  task automatic wait_edges(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(INPUT_DELAY);
  endtask

  task automatic cfg_junk();
    cfg_write = 1'($urandom());
    cfg_addr = 8'($urandom());
    cfg_wdata = {$urandom(), $urandom()};
  endtask

  // One access on an idle engine, answered on the third edge after the edge
  // that samples it
  task automatic cfg_access(logic write, logic [7:0] address, logic [63:0] data,
                            output logic refused, output logic [63:0] rdata);
    realtime sampled;
    answers.delete();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    wait_edges(1);
    sampled = last_rise;
    cfg_valid = 1'b0;
    cfg_junk();
    for (int i = 0; i < 8 && answers.size() == 0; i++) begin
      wait_edges(1);
    end
    refused = 1'bx;
    rdata = 'x;
    if (answers.size() == 0) begin
      fail($sformatf("no cfg_done for the %s of entry %02h", write ? "write" : "read", address));
      return;
    end
    if (answers[0].at - sampled > 4.5 * period_ns || answers[0].at - sampled < 3.5 * period_ns) begin
      fail($sformatf("cfg_done for entry %02h came %0.3f ns after the edge that sampled cfg_valid",
                     address, answers[0].at - sampled));
    end
    refused = answers[0].refused;
    rdata = answers[0].rdata;
  endtask

  task automatic load_table();
    logic refused;
    logic [63:0] rdata;
    for (int address = 0; address < 256; address++) begin
      table_model[address] = table_value(address);
      cfg_access(1'b1, 8'(address), table_model[address], refused, rdata);
      if (refused !== 1'b0 || rdata !== 64'd0) begin
        fail($sformatf("load: write of entry %02h answered refused %b, data %016h", address, refused, rdata));
      end
    end
  endtask

  // Read-backs
  // An entry that holds a write it should have refused is named as such, so a
  // failing run states its cause. written is -1 where no write was refused.
  int refused_taken;

  function automatic bit entry_right(string when, logic [7:0] address, logic [63:0] value,
                                     string path, int written, logic [63:0] refused_data);
    if (value === table_model[address]) begin
      return 1;
    end
    if (int'(address) == written && value === refused_data) begin
      refused_taken++;
      fail($sformatf("%s: entry %02h took the refused write (%016h) by %s, wanted %016h", when,
                     address, value, path, table_model[address]));
    end else begin
      fail($sformatf("%s: entry %02h reads %016h by %s, wanted %016h", when, address, value, path,
                     table_model[address]));
    end
    return 0;
  endfunction

  task automatic read_entries(string when, logic [7:0] first, int count, int written,
                              logic [63:0] refused_data, output int wrong);
    logic refused;
    logic [63:0] rdata;
    logic [7:0] address;
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      address = first + 8'(i);
      cfg_access(1'b0, address, '0, refused, rdata);
      if (refused !== 1'b0) begin
        fail($sformatf("%s: read of entry %02h on an idle engine answered refused %b", when, address,
                       refused));
        wrong++;
      end else if (!entry_right(when, address, rdata, "the cfg port", written, refused_data)) begin
        wrong++;
      end
    end
  endtask

  function automatic int peek_table(string when, int written, logic [63:0] refused_data);
    int wrong;
    wrong = 0;
    for (int address = 0; address < 256; address++) begin
      if (!entry_right(when, 8'(address), macro_word(8'(address)), "the macro model", written,
                       refused_data)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // RoIs
  logic [6:0] next_seq;

  task automatic wait_roi_credit();
    for (int i = 0; i < 2000 && roi_credits == 0; i++) begin
      wait_edges(1);
    end
    if (roi_credits == 0) begin
      fail("no RoI credit within 2000 edges");
    end
  endtask

  // roi_valid is driven here and sampled on the next edge
  task automatic send_roi(int hits);
    roi_t roi;
    int bank;
    int start;
    wait_roi_credit();
    if (roi_credits == 0) begin
      return;
    end
    bank = $urandom_range(7);
    start = $urandom_range(256 - hits);
    roi.seq = next_seq;
    roi.descriptor = {16'($urandom()), 1'b0, 3'(bank), 8'(start), 8'(hits), 10'($urandom_range(1023)), 2'b00};
    next_seq++;
    records_expected.push_back(roi);
    roi_credits--;
    roi_valid = 1'b1;
    roi_seq = roi.seq;
    roi_descriptor = roi.descriptor;
    roi_count = 9'(hits);
    roi_status = 4'd0;
  endtask

  task automatic clear_roi();
    roi_valid = 1'b0;
    roi_seq = 7'($urandom());
    roi_descriptor = {$urandom(), 16'($urandom())};
    roi_count = 9'($urandom());
  endtask

  task automatic dispatch(int hits);
    send_roi(hits);
    wait_edges(1);
    clear_roi();
  endtask

  task automatic wait_drained(string when, int limit);
    int waited;
    waited = 0;
    while ((records_expected.size() > 0 || roi_idle !== 1'b1) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("%s: engine not drained after %0d edges, %0d records outstanding", when, limit,
                     records_expected.size()));
    end
    wait_edges(2);
  endtask

  // Cases
  // Each case gives the engine an RoI, sampled on edge g, and presents a write
  // of the entry's complement to entry A on edge k = g + busy_edges. rst_n
  // then falls offset_ns after edge k + edges_later (never, for edges_later
  // -1), is held over RESET_EDGES edges and rises release_ns after the last
  // of them.
  //
  // The engine is busy on edge k when k comes after g and before the edge
  // that samples the record's res_credit. A write on a busy engine must be
  // refused and change nothing. On edge g itself, and from the credit's edge
  // on, it may be carried out or refused, and an answer, if one came, says
  // which.
  typedef struct {
    logic [7:0] address;
    int         hits;
    int         busy_edges;
    int         edges_later;
    real        offset_ns;
    real        release_ns;
  } case_t;

  typedef struct {
    case_t   setup;
    realtime fall;
    bit      busy;
    bit      lookup;
    string   answer;
    bit      written;
    int      read_wrong;
    int      peek_wrong;
    int      pin_moves;
  } result_t;

  task automatic run_case(string when, case_t setup, bit want_busy, output result_t result);
    logic [63:0] new_data;
    realtime roi_sampled;
    realtime sampled;
    int moves_before;
    int waited;
    int wrong;

    result.setup = setup;
    result.fall = 0;
    result.written = 0;
    new_data = ~table_model[setup.address];
    moves_before = pin_moves;

    // RoI on edge g, write on edge k
    send_roi(setup.hits);
    if (setup.busy_edges > 0) begin
      wait_edges(1);
      roi_sampled = last_rise;
      clear_roi();
      if (setup.busy_edges > 1) begin
        wait_edges(setup.busy_edges - 1);
      end
    end
    answers.delete();
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = setup.address;
    cfg_wdata = new_data;
    @(posedge clk);
    sampled = $realtime;
    if (setup.busy_edges == 0) begin
      roi_sampled = sampled;
    end
    fork
      begin
        #(INPUT_DELAY);
        cfg_valid = 1'b0;
        cfg_junk();
        if (setup.busy_edges == 0) begin
          clear_roi();
        end
      end
      begin
        #0.01;
        result.busy = sampled > roi_sampled && credit_sampled < roi_sampled;
        result.lookup = pin_men === 1'b1 && pin_wen === 1'b0;
      end
      begin
        if (setup.edges_later >= 0) begin
          repeat (setup.edges_later) begin
            @(posedge clk);
          end
          #(setup.offset_ns);
          rst_n = 1'b0;
          result.fall = $realtime;
        end
      end
    join
    if (want_busy && !result.busy) begin
      fail($sformatf("%s: the record's credit came before edge k, %0d edges after the RoI's", when,
                     setup.busy_edges));
    end

    // Reset held, released, and the engine's first RoI credit
    if (setup.edges_later >= 0) begin
      repeat (RESET_EDGES) begin
        @(posedge clk);
      end
      #(setup.release_ns);
      rst_n = 1'b1;
      wait_edges(1);
      waited = 0;
      while (roi_credits == 0 && waited < 8) begin
        wait_edges(1);
        waited++;
      end
      if (roi_credits == 0) begin
        fail($sformatf("%s: no roi_credit within 8 edges of the reset's release", when));
      end
    end else begin
      wait_edges(4);
      wait_drained(when, 2000);
    end

    // Answer, sampled on the fourth edge after k unless a reset came first
    if (answers.size() == 0) begin
      result.answer = "none";
      if (setup.edges_later < 0 || setup.edges_later > 2) begin
        fail($sformatf("%s: the write was never answered", when));
      end
      if (!result.busy && macro_word(setup.address) === new_data) begin
        table_model[setup.address] = new_data;
        result.written = 1;
      end
    end else begin
      result.answer = answers[0].refused === 1'b1 ? "refused" : answers[0].refused === 1'b0 ? "done" : "x";
      if (answers[0].at - sampled > 4.5 * period_ns || answers[0].at - sampled < 3.5 * period_ns) begin
        fail($sformatf("%s: the write's cfg_done came %0.3f ns after edge k", when, answers[0].at - sampled));
      end
      if (answers[0].rdata !== 64'd0 || answers[0].refused === 1'bx) begin
        fail($sformatf("%s: write answered refused %b, data %016h", when, answers[0].refused,
                       answers[0].rdata));
      end else if (answers[0].refused === 1'b0) begin
        if (result.busy) begin
          fail($sformatf("%s: write on a busy engine answered done", when));
        end
        table_model[setup.address] = new_data;
        result.written = 1;
      end
    end

    // Entries A - 1, A and A + 1, then the whole macro
    read_entries(when, setup.address - 8'd1, 3, result.written ? -1 : int'(setup.address), new_data, wrong);
    result.read_wrong = wrong;
    result.peek_wrong = peek_table(when, result.written ? -1 : int'(setup.address), new_data);
    result.pin_moves = pin_moves - moves_before;

    // A damaged entry is taken as it now reads, so each case counts only its own damage
    for (int address = 0; address < 256; address++) begin
      if (macro_word(8'(address)) !== table_model[address]) begin
        table_model[address] = macro_word(8'(address));
        $display("%s: entry %02h holds %016h from here on", when, address, table_model[address]);
      end
    end
  endtask

  // Listed cases, one table row each
  result_t results [$];

  task automatic run_listed(int index, case_t setup);
    result_t result;
    string when;
    when = $sformatf("case %0d", index);
    run_case(when, setup, setup.busy_edges > 0, result);
    results.push_back(result);
    $display("[%0.3f ns] %s: entry %02h, rst_n %s, %s at k, answer %s, %0d wrong by the cfg port, %0d in the macro model, %0d pin moves",
             $realtime, when, setup.address,
             setup.edges_later < 0 ? "not asserted" :
             $sformatf("fell at %0.3f ns, %0.3f ns after edge k + %0d", result.fall, setup.offset_ns,
                       setup.edges_later),
             result.busy ? "busy" : "idle", result.answer, result.read_wrong, result.peek_wrong,
             result.pin_moves);
  endtask

  // Sweeps over every edge of one RoI's life, one summary line each
  string sweep_lines [$];

  task automatic run_sweep(string name, int hits, int last_edge, int edges_later, real offset_ns);
    result_t result;
    case_t setup;
    int busy;
    int refused;
    int done;
    int written;
    int wrong;
    int moves;
    busy = 0;
    refused = 0;
    done = 0;
    written = 0;
    wrong = 0;
    moves = 0;
    for (int edge_index = 0; edge_index <= last_edge; edge_index++) begin
      setup = '{8'(edge_index * 73 + 17), hits, edge_index, edges_later, offset_ns, 1.0};
      run_case($sformatf("%s, k - g = %0d", name, edge_index), setup, 0, result);
      busy += result.busy;
      refused += result.answer == "refused";
      done += result.answer == "done";
      written += result.written;
      wrong += result.read_wrong + result.peek_wrong;
      moves += result.pin_moves;
    end
    sweep_lines.push_back($sformatf("%s: %0d writes at k - g = 0 to %0d, %0d on a busy engine, %0d answered refused, %0d done, %0d carried out, %0d wrong read-backs, %0d pin moves",
                                    name, last_edge + 1, last_edge, busy, refused, done, written, wrong, moves));
    $display("[%0.3f ns] %s", $realtime, sweep_lines[$]);
  endtask

  // Verdict
  task automatic finish_run();
    string reason;
    int wrong;
    $display("");
    $display("case  entry  hits  k - g  rst_n falls        release (ns)  at k  lookup   answer  wrong (cfg)  wrong (macro)  pin moves");
    foreach (results[i]) begin
      $display("%4d     %02h  %4d  %5d  %17s  %12.2f  %4s  %6s  %7s  %11d  %13d  %9d", i + 1, results[i].setup.address,
               results[i].setup.hits, results[i].setup.busy_edges,
               results[i].setup.edges_later < 0 ? "never" :
               $sformatf("k + %0d, %0.2f ns", results[i].setup.edges_later, results[i].setup.offset_ns),
               results[i].setup.edges_later < 0 ? 0.0 : results[i].setup.release_ns,
               results[i].busy ? "busy" : "idle", results[i].lookup ? "yes" : "no", results[i].answer,
               results[i].read_wrong, results[i].peek_wrong, results[i].pin_moves);
    end
    foreach (sweep_lines[i]) begin
      $display("%s", sweep_lines[i]);
    end
    $display("[%0.3f ns] engine_table_reset: ROADS %0d, period %0.2f ns, %0d cases, %0d sweeps, %0d records, %0d edges, %0d pin moves between clk edges, %0d errors",
             $realtime, ROADS, period_ns, results.size(), sweep_lines.size(), records, edges, pin_moves, errors);
    if (errors == 0 && pin_moves == 0) begin
      $display("BENCH PASS");
    end else begin
      reason = $sformatf("%0d errors, %0d read-backs of an entry that took the refused write, %0d pin moves between clk edges",
                         errors, refused_taken, pin_moves);
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endtask

  initial begin
    string text;
    case_t cases [$];
    real half;
    real late;
    int wrong;

    period_ns = 7.30;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    half = period_ns / 2.0;
    late = period_ns - 0.4;
    $display("engine_table_reset_tb: ROADS %0d, clk period %0.2f ns", ROADS, period_ns);
    fork
      run_clock();
      begin
        #(TIMEOUT_EDGES * period_ns);
        fail($sformatf("time-out after %0d edges", TIMEOUT_EDGES));
        finish_run();
      end
    join_none

    // On roi_valid's edge (k - g = 0) and the next (1), before the first hit
    // reaches the table (3), while hits are looked up (24) and while the only
    // thing open is the record (85 with 64 hits)
    cases = '{
      '{8'hE7,  64,  0, -1, 0.0,  0.0},
      '{8'h33,  64,  1,  0, 1.0,  1.5},
      '{8'h00,  64,  3,  0, 0.3,  0.2},
      '{8'hFF, 256,  3,  0, 1.0,  1.5},
      '{8'h5A, 128,  3,  0, 3.0,  3.0},
      '{8'h01,  64,  3,  0, half, 0.2},
      '{8'hFE,  96,  3,  0, late, 1.5},
      '{8'h80, 256, 24,  0, 0.3,  3.0},
      '{8'h7F,  64, 24,  0, 1.0,  0.2},
      '{8'hC3, 128, 24,  0, 3.0,  1.5},
      '{8'h3C,  96, 24,  0, half, 3.0},
      '{8'h10, 256, 24,  0, late, 0.2},
      '{8'h22,  64,  3,  1, 0.3,  1.5},
      '{8'h44, 128,  3,  2, 3.0,  3.0},
      '{8'h5B, 256, 24,  1, 1.0,  0.2},
      '{8'hA5,  64, 24,  2, late, 1.5},
      '{8'h66, 128, 24,  4, 1.0,  3.0},
      '{8'h99,  64, 24, -1, 0.0,  0.0},
      '{8'hCC, 256,  1, -1, 0.0,  0.0},
      '{8'h4B,  64, 85,  0, 1.0,  1.5},
      '{8'hB4,  64, 85, -1, 0.0,  0.0}
    };

    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address++) begin
        bank_words[bank][address] = hit_word(bank);
      end
    end
    errors = 0;
    refused_taken = 0;
    pin_moves = 0;
    records = 0;
    next_seq = '0;
    watching = 0;

    // Bring-up
    repeat (4) begin
      @(posedge clk);
    end
    #(INPUT_DELAY);
    rst_n = 1'b1;
    wait_edges(2);
    watching = 1;

    load_table();
    read_entries("after loading", 8'h00, 256, -1, '0, wrong);
    void'(peek_table("after loading", -1, '0));

    foreach (cases[i]) begin
      run_listed(i + 1, cases[i]);
    end

    // A 64-hit RoI's record credit is sampled 99 edges after g at ROADS 48
    // and 111 at ROADS 96, so both sweeps end on an idle engine
    run_sweep("sweep without reset", 64, 120, -1, 0.0);
    run_sweep("sweep with rst_n 1.0 ns after k", 64, 120, 0, 1.0);

    // Traffic to the end, then every entry
    for (int i = 0; i < 4; i++) begin
      dispatch(i == 0 ? 256 : 1 + $urandom_range(100));
    end
    wait_drained("final traffic", 4000);
    if (records_expected.size() != 0) begin
      fail($sformatf("%0d records never came", records_expected.size()));
    end
    read_entries("at the end", 8'h00, 256, -1, '0, wrong);
    void'(peek_table("at the end", -1, '0));
    watching = 0;
    finish_run();
  end

endmodule

// Directed testbench of roif_top
`timescale 1ns / 1ps

module roif_directed_tb;
  import roif_tb_pkg::*;

  localparam int ROADS = 96;

  // Ports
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
  logic        rec_out_ready;
  logic [63:0] rec_out_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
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
    .rec_out_ready  (rec_out_ready),
    .rec_out_data   (rec_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      watchdog_cycles;

  // Traffic and the handshake timing
  roif_traffic  traffic;
  random_stream timing;

  // A record is wanted as one of up to four versions, one per engine, when
  // the engines' tables differ
  typedef struct {
    logic [127:0] record [4];
    int           choices;
  } wanted_t;

  wanted_t      expected [$];
  int           engine_seen [$];
  longint       record_cycles [$];

  // Core ports
  int          record_ready_percent;
  bit          core_reset_window;
  longint      core_release_cycle;
  bit          taken_roi;
  bit          taken_a;
  bit          taken_b;
  bit          beat_phase;
  logic [63:0] first_beat;
  bit          record_held;
  logic [63:0] record_held_data;
  int          records_since_reset;
  int          records_total;
  longint      first_record_cycle;
  longint      last_record_cycle;
  int          roi_accepted_base;

  // Ring ports
  bit          ring_reset_window;
  longint      ring_release_cycle;
  bit          response_expected;
  bit          response_done;
  int          response_length;
  logic [7:0]  response_bytes [5];
  longint      response_start_cycle;
  longint      frame_last_cycle;
  int          frame_length;
  int          ring_commands;
  logic [31:0] data_low_written;
  logic [31:0] data_high_written;

  // Clocks
  // Inputs change 1 ns after an edge and outputs are sampled 0.2 ns before
  // the next one, so neither side races the design's flip-flops.
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS  = 13.1;

  event   core_sample;
  event   ring_sample;
  longint core_cycle;
  longint ring_cycle;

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
      bench_log::cycle = core_cycle;
      ->core_sample;
      #0.2;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 - 0.5);
      ring_cycle++;
      ->ring_sample;
      #0.5;
    end
  end

  // Failures
  function automatic void fail(string text);
    bench_log::fail(text);
  endfunction

  task automatic finish_run();
    $display("[%0t] %s: %0d records checked, %0d ring commands, %0d core cycles, %0d errors",
             $time, test_name, records_total, ring_commands, core_cycle, bench_log::errors);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    watchdog_cycles = 300000;
    forever begin
      @(core_sample);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, core_cycle));
        finish_run();
      end
      if (bench_log::errors > 40) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  // Records
  function automatic void want_record(logic [127:0] record);
    wanted_t wanted;
    wanted.record[0] = record;
    wanted.choices = 1;
    expected.push_back(wanted);
  endfunction

  function automatic void model_update();
    traffic.model.process();
    while (traffic.model.expected.size() > 0) begin
      want_record(traffic.model.expected.pop_front());
    end
    if (traffic.model.error_text != "") begin
      fail({"bench setup: ", traffic.model.error_text});
      traffic.model.error_text = "";
    end
  endfunction

  function automatic void check_record(logic [127:0] record);
    wanted_t wanted;
    int match;
    records_since_reset++;
    records_total++;
    if (records_since_reset == 1) begin
      first_record_cycle = core_cycle;
    end
    last_record_cycle = core_cycle;
    record_cycles.push_back(core_cycle);
    if (expected.size() == 0) begin
      fail({"record that no descriptor asked for: ", describe_record(record)});
      return;
    end
    wanted = expected.pop_front();
    match = -1;
    for (int i = 0; i < wanted.choices; i++) begin
      if (match < 0 && record === wanted.record[i]) begin
        match = i;
      end
    end
    if (wanted.choices > 1) begin
      engine_seen.push_back(match);
    end
    if (match < 0) begin
      fail($sformatf("record %0d differs\n    got    %032h  %s\n    wanted %032h  %s",
                     records_since_reset, record, describe_record(record), wanted.record[0],
                     describe_record(wanted.record[0])));
      for (int i = 1; i < wanted.choices; i++) begin
        $display("    or     %032h  %s", wanted.record[i], describe_record(wanted.record[i]));
      end
    end
  endfunction

  always @(core_sample) begin
    taken_roi = roi_in_valid && roi_in_ready === 1'b1;
    taken_a = hit_a_valid && hit_a_ready === 1'b1;
    taken_b = hit_b_valid && hit_b_ready === 1'b1;

    // Nothing moves while the core is in reset
    if (core_reset_window) begin
      if (roi_in_ready !== 1'b0 || hit_a_ready !== 1'b0 || hit_b_ready !== 1'b0 ||
          rec_out_valid !== 1'b0) begin
        fail($sformatf("core in reset: ready %b %b %b and rec_out_valid %b, all must be 0",
                       roi_in_ready, hit_a_ready, hit_b_ready, rec_out_valid));
      end
      if (rst_n && core_cycle >= core_release_cycle + 3) begin
        core_reset_window = 0;
      end
    end else if (rst_n) begin
      if ($isunknown({roi_in_ready, hit_a_ready, hit_b_ready, rec_out_valid})) begin
        fail("unknown value on a ready or valid output");
      end
    end

    // Records: valid waits for ready with its data held
    if (record_held && !core_reset_window) begin
      if (rec_out_valid !== 1'b1) begin
        fail("rec_out_valid fell before its beat was taken");
      end else if (rec_out_data !== record_held_data) begin
        fail($sformatf("rec_out_data changed from %h to %h before the beat was taken",
                       record_held_data, rec_out_data));
      end
    end
    record_held = rec_out_valid === 1'b1 && !rec_out_ready;
    record_held_data = rec_out_data;
    if (rec_out_valid === 1'b1 && rec_out_ready) begin
      if (!beat_phase) begin
        first_beat = rec_out_data;
        beat_phase = 1;
      end else begin
        beat_phase = 0;
        check_record({first_beat, rec_out_data});
      end
    end
  end

  always @(posedge clk) begin
    #1;
    traffic.source_roi.advance(taken_roi);
    traffic.source_a.advance(taken_a);
    traffic.source_b.advance(taken_b);
    taken_roi = 0;
    taken_a = 0;
    taken_b = 0;
    roi_in_valid = traffic.source_roi.valid;
    roi_in_data = traffic.source_roi.valid ? traffic.source_roi.data[47:0]
                                           : {timing.next(), timing.next()};
    hit_a_valid = traffic.source_a.valid;
    hit_a_data = traffic.source_a.valid ? traffic.source_a.data[31:0] : timing.next();
    hit_b_valid = traffic.source_b.valid;
    hit_b_data = traffic.source_b.valid ? traffic.source_b.data[31:0] : timing.next();
    rec_out_ready = timing.chance(record_ready_percent);
  end

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #2;
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #1;
  endtask

  // Ring monitor: five consecutive bytes per command, within 32 cycles,
  // 0 between responses, none without a command
  always @(ring_sample) begin
    if (ring_in_valid) begin
      frame_length++;
    end else if (frame_length > 0) begin
      frame_last_cycle = ring_cycle - 1;
      frame_length = 0;
    end

    if (ring_reset_window) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      response_length = 0;
      if (ring_rst_n && ring_cycle >= ring_release_cycle + 3) begin
        ring_reset_window = 0;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (response_length == 0) begin
        response_start_cycle = ring_cycle;
        if (!response_expected) begin
          fail($sformatf("ring response byte %02h with no command waiting", ring_out_data));
        end else if (ring_cycle - frame_last_cycle > 32) begin
          fail($sformatf("ring response started %0d ring cycles after the command, limit 32",
                         ring_cycle - frame_last_cycle));
        end
      end
      if (response_length < 5) begin
        response_bytes[response_length] = ring_out_data;
      end
      response_length++;
      if (response_length == 5) begin
        response_length = 0;
        response_expected = 0;
        response_done = 1;
      end
    end else begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      if (ring_out_data !== 8'h00) begin
        fail($sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
      end
      if (response_length != 0) begin
        fail($sformatf("ring response ended after %0d bytes, wanted 5", response_length));
        response_length = 0;
      end
    end
  end

  function automatic logic [31:0] response_word();
    return {response_bytes[1], response_bytes[2], response_bytes[3], response_bytes[4]};
  endfunction

  task automatic ring_send(logic [7:0] frame [$]);
    foreach (frame[i]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'(ring_cycle * 37 + 11);
  endtask

  // One command and its response, which must come within 32 cycles
  task automatic ring_transaction(logic [7:0] frame [$], output logic [7:0] status,
                                  output logic [31:0] data);
    ring_commands++;
    response_done = 0;
    response_expected = 1;
    ring_send(frame);
    for (int i = 0; i < 40 && !response_done; i++) begin
      @(ring_sample);
      #0.1;
    end
    if (!response_done) begin
      fail($sformatf("no ring response to frame %p", frame));
      response_expected = 0;
      status = 8'hFF;
      data = '0;
    end else begin
      status = response_bytes[0];
      data = response_word();
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] status,
                           output logic [31:0] data);
    ring_transaction('{COMMAND_READ, address}, status, data);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, output logic [7:0] status,
                            output logic [31:0] data);
    ring_transaction('{COMMAND_WRITE, address, value[31:24], value[23:16], value[15:8],
                       value[7:0]}, status, data);
  endtask

  task automatic expect_read(logic [7:0] address, logic [7:0] want_status,
                             logic [31:0] want_data, string what);
    logic [7:0] status;
    logic [31:0] data;
    ring_read(address, status, data);
    bench_log::check_response(what, status, data, want_status, want_data);
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] value, logic [7:0] want_status,
                              logic [31:0] want_data, string what);
    logic [7:0] status;
    logic [31:0] data;
    ring_write(address, value, status, data);
    bench_log::check_response(what, status, data, want_status, want_data);
  endtask

  task automatic wait_drained(logic [3:0] engines);
    logic [7:0] status;
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      ring_read(REG_STATUS, status, value);
      if (status == RESPONSE_DONE && (value[3:0] & engines) == engines) begin
        return;
      end
    end
    fail($sformatf("engines %04b never drained (STATUS %08h)", engines, value));
  endtask

  task automatic wait_sealed(logic [7:0] event_number);
    logic [7:0] status;
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      ring_read(REG_STATUS, status, value);
      if (status == RESPONSE_DONE && value[4] && value[15:8] == event_number) begin
        return;
      end
    end
    fail($sformatf("event %02h never sealed (STATUS %08h)", event_number, value));
  endtask

  // Hold the engines outside the given set
  task automatic only_engines(logic [3:0] engines);
    expect_write(REG_CONTROL, {28'd0, ~engines}, RESPONSE_DONE, {28'd0, ~engines},
                 $sformatf("CONTROL for engines %04b alone", engines));
  endtask

  // Pattern tables
  // Roads at or above ROADS do not exist, so the model gets the range cut there
  function automatic logic [63:0] clamp_entry(logic [63:0] entry);
    if (entry[30:24] > 7'(ROADS - 1)) begin
      entry[30:24] = 7'(ROADS - 1);
    end
    return entry;
  endfunction

  task automatic table_write(logic [3:0] engines, logic [7:0] address, logic [63:0] entry);
    if (entry[31:0] !== data_low_written) begin
      expect_write(REG_TABLE_DATA_LOW, entry[31:0], RESPONSE_DONE, entry[31:0],
                   "TABLE_DATA_LOW write");
      data_low_written = entry[31:0];
    end
    if (entry[63:32] !== data_high_written) begin
      expect_write(REG_TABLE_DATA_HIGH, entry[63:32], RESPONSE_DONE, entry[63:32],
                   "TABLE_DATA_HIGH write");
      data_high_written = entry[63:32];
    end
    for (int engine = 0; engine < 4; engine++) begin
      if (engines[engine]) begin
        expect_write(REG_TABLE_ADDRESS, {22'd0, 2'(engine), address}, RESPONSE_DONE,
                     {22'd0, 2'(engine), address}, "TABLE_ADDRESS write");
        expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_DONE, 32'd0,
                     $sformatf("table write of entry %02h in engine %0d", address, engine));
      end
    end
    if (engines == 4'hF) begin
      traffic.model.set_table(address, clamp_entry(entry));
    end
  endtask

  task automatic table_read_back(int engine, logic [7:0] address, logic [63:0] entry);
    logic [7:0] status;
    logic [31:0] low;
    logic [31:0] high;
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'(engine), address}, RESPONSE_DONE,
                 {22'd0, 2'(engine), address}, "TABLE_ADDRESS write");
    expect_write(REG_TABLE_COMMAND, 32'd2, RESPONSE_DONE, 32'd0,
                 $sformatf("table read of entry %02h in engine %0d", address, engine));
    ring_read(REG_TABLE_DATA_LOW, status, low);
    ring_read(REG_TABLE_DATA_HIGH, status, high);
    data_low_written = low;
    data_high_written = high;
    if ({high, low} !== entry) begin
      fail($sformatf("engine %0d table entry %02h reads back %016h, wanted %016h", engine,
                     address, {high, low}, entry));
    end
  endtask

  // Table access needs the engines held and drained
  task automatic hold_all();
    expect_write(REG_CONTROL, 32'hF, RESPONSE_DONE, 32'hF, "CONTROL hold all");
    wait_drained(4'hF);
  endtask

  task automatic load_standard_table();
    hold_all();
    for (int layer = 0; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 2; coarse++) begin
        if (roif_traffic::standard_used(layer, coarse)) begin
          table_write(4'hF, {3'(layer), 5'(coarse)}, roif_traffic::standard_entry(layer, coarse));
        end
      end
    end
    only_engines(4'hF);
  endtask

  // Waiting for the traffic to finish
  task automatic wait_records(int timeout_cycles);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || beat_phase) && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d records missing after %0d cycles, next wanted %s", expected.size(),
                     timeout_cycles, describe_record(expected[0].record[0])));
      expected.delete();
    end
  endtask

  task automatic expect_quiet(int cycles);
    int seen;
    seen = records_total;
    core_wait(cycles);
    if (records_total != seen) begin
      fail($sformatf("%0d records arrived that no descriptor asked for", records_total - seen));
    end
    if (!traffic.source_a.idle() || !traffic.source_b.idle() || !traffic.source_roi.idle()) begin
      fail($sformatf("inputs not taken: %0d words on A, %0d on B, %0d descriptors",
                     traffic.source_a.waiting(), traffic.source_b.waiting(),
                     traffic.source_roi.waiting()));
    end
  endtask

  task automatic check_counters();
    logic [31:0] want [8];
    string names [8];
    want[0] = traffic.model.events;
    want[1] = traffic.source_roi.accepted - roi_accepted_base;
    want[2] = records_since_reset;
    want[3] = traffic.model.dropped_hits;
    want[4] = traffic.model.protocol_errors;
    want[5] = traffic.model.marker_mismatches;
    want[6] = traffic.model.stale_descriptors;
    want[7] = traffic.model.discarded_words;
    names = '{"EVENTS", "DESCRIPTORS", "RECORDS", "DROPPED_HITS", "PROTOCOL_ERRORS",
              "MARKER_MISMATCHES", "STALE_DESCRIPTORS", "DISCARDED_WORDS"};
    for (int i = 0; i < 8; i++) begin
      expect_read(8'(REG_EVENTS + i), RESPONSE_DONE, want[i] & 32'hFFFF, names[i]);
    end
  endtask

  // Resets
  task automatic start_core_reset();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    core_reset_window = 1;
    expected.delete();
    beat_phase = 0;
    record_held = 0;
    records_since_reset = 0;
    roi_accepted_base = traffic.source_roi.accepted;
    traffic.restart_model();
    data_low_written = '0;
    data_high_written = '0;
  endtask

  task automatic end_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic start_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_window = 1;
    response_expected = 0;
  endtask

  task automatic end_ring_reset();
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic bring_up();
    start_core_reset();
    start_ring_reset();
    repeat (6) begin
      @(posedge ring_clk);
    end
    end_ring_reset();
    end_core_reset();
    core_wait(6);
    while (ring_cycle < ring_release_cycle + 10) begin
      @(posedge ring_clk);
    end
  endtask

  // Hits of one event, all on stream A in the order given, so that each
  // bank's list lands at addresses 0, 1, 2 and so on. Stream B only gives
  // its marker.
  task automatic push_event_a(int event_number, logic [31:0] hits [$], int gap_percent);
    traffic.push_hits(0, hits, gap_percent, 3);
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
  endtask

  // Run roads
  // Every road of every engine is shown alone in a record: an entry of layer
  // 0 per group of four roads, entries reaching past ROADS and empty ranges.
  // Layers 1 to 7 give nested ranges, so scores of 4 to 7 are listed early
  // in a pass and must survive the later groups. Each engine runs alone in
  // turn and reads every bank, then all four share the banks.
  localparam int GROUP_ENTRIES = 29;

  function automatic logic [63:0] roads_entry(int layer, int coarse);
    int first;
    int last;
    int z_low;
    int z_high;
    z_low = 0;
    z_high = 4095;
    if (layer == 0) begin
      case (coarse)
        24: begin
          first = 92;
          last = 127;
        end
        25: begin
          first = 96;
          last = 127;
        end
        26: begin
          first = 90;
          last = 100;
        end
        27: begin
          first = 64;
          last = 32;
        end
        28: begin
          first = 0;
          last = 127;
          z_low = 1000;
          z_high = 3000;
        end
        default: begin
          first = 4 * coarse;
          last = 4 * coarse + 3;
        end
      endcase
    end else if (coarse == 0) begin
      first = 6 * layer;
      last = 95 - 5 * layer;
    end else if (coarse == 1) begin
      first = 48 + 6 * layer;
      last = 95 + 4 * layer;
    end else begin
      first = 60 + 5 * layer;
      last = first + 1;
    end
    return table_entry(1, first, last, z_low, z_high, 25'(layer * 32'h0002_4681 + coarse));
  endfunction

  task automatic load_roads_table();
    hold_all();
    for (int coarse = 0; coarse < GROUP_ENTRIES; coarse++) begin
      table_write(4'hF, {3'd0, 5'(coarse)}, roads_entry(0, coarse));
    end
    for (int layer = 1; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 3; coarse++) begin
        table_write(4'hF, {3'(layer), 5'(coarse)}, roads_entry(layer, coarse));
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, {3'd0, 5'd24}, roads_entry(0, 24));
      table_read_back(engine, {3'd7, 5'd1}, roads_entry(7, 1));
    end
    only_engines(4'hF);
  endtask

  task automatic run_roads();
    logic [31:0] bank_hits [8][$];
    logic [31:0] hits [$];
    int group_address [GROUP_ENTRIES];
    int nested [8][3];
    int roi;
    bring_up();
    load_roads_table();
    record_ready_percent = 90;

    // Each bank holds its share of the layer 0 hits, then three runs of
    // seven hits on layers 1 to 7 (coarse 0, 1 and 2)
    for (int coarse = 0; coarse < GROUP_ENTRIES; coarse++) begin
      group_address[coarse] = bank_hits[coarse % 8].size();
      bank_hits[coarse % 8].push_back(hit_word(coarse % 8, 0, coarse, 2000,
                                               traffic.random.below(256)));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int coarse = 0; coarse < 3; coarse++) begin
        nested[bank][coarse] = bank_hits[bank].size();
        for (int layer = 1; layer < 8; layer++) begin
          bank_hits[bank].push_back(hit_word(bank, layer, coarse, traffic.random.below(4096),
                                             traffic.random.below(256)));
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      foreach (bank_hits[bank][i]) begin
        hits.push_back(bank_hits[bank][i]);
      end
    end
    traffic.push_alignment(8'h4F, 0, 0);
    push_event_a(8'h50, hits, 20);
    model_update();
    wait_sealed(8'h50);

    // Each engine alone: one record per group of roads, in road order so
    // that back-to-back RoIs bin into a buffer just after its pass has
    // started, then the nested runs and whole banks with varied offsets
    roi = 0;
    for (int engine = 0; engine < 4; engine++) begin
      only_engines(4'(1 << engine));
      for (int coarse = 0; coarse < GROUP_ENTRIES; coarse++) begin
        traffic.push_descriptor(descriptor(8'h50, roi, 0, coarse % 8, group_address[coarse], 1,
                                           traffic.random_offset(), roi % 4), 0);
        roi++;
      end
      for (int bank = 0; bank < 8; bank++) begin
        for (int coarse = 0; coarse < 3; coarse++) begin
          int first;
          int count;
          first = nested[bank][coarse] + traffic.random.below(3);
          count = nested[bank][coarse] + 7 - first - traffic.random.below(2);
          traffic.push_descriptor(descriptor(8'h50, roi, 0, bank, first, count,
                                             traffic.random.range(-20, 20), 0), 0);
          roi++;
        end
        traffic.push_descriptor(descriptor(8'h50, roi, 0, bank, 0, bank_hits[bank].size(),
                                           traffic.random_offset(), 0), 0);
        roi++;
      end
      model_update();
      wait_records(30000);
    end

    // Each engine alone again, with RoIs of 24 hits back to back: the
    // buffers change hands while the scorer still reads, so the records
    // follow each other at the engine's steady state of (N + G + 8) / 2
    // cycles, 28 at 96 roads
    record_ready_percent = 100;
    for (int engine = 0; engine < 4; engine++) begin
      int first;
      real interval;
      only_engines(4'(1 << engine));
      first = record_cycles.size();
      for (int i = 0; i < 20; i++) begin
        traffic.push_descriptor(descriptor(8'h50, roi, 0, i % 8, 0, 24, traffic.random_offset(),
                                           0), 0);
        roi++;
      end
      model_update();
      wait_records(30000);
      if (record_cycles.size() == first + 20) begin
        interval = real'(record_cycles[first + 19] - record_cycles[first + 3]) / 16.0;
        $display("engine %0d alone, RoIs of 24 hits: a record every %0.2f cycles", engine,
                 interval);
        if (interval > 28.5) begin
          fail($sformatf("engine %0d took %0.2f cycles per RoI of 24 hits, wanted 28", engine,
                         interval));
        end
      end
    end
    record_ready_percent = 90;

    // All engines together: every engine on one bank at once, then each on
    // its own bank
    only_engines(4'hF);
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 4; i++) begin
        int bank;
        bank = (round < 4) ? round : (round + i) % 8;
        traffic.push_descriptor(descriptor(8'h50, roi, 0, bank, 0, bank_hits[bank].size(),
                                           traffic.random_offset(), 0), 0);
        roi++;
      end
    end
    for (int coarse = 0; coarse < GROUP_ENTRIES; coarse++) begin
      traffic.push_descriptor(descriptor(8'h50, roi, coarse == GROUP_ENTRIES - 1, coarse % 8,
                                         group_address[coarse], 1, 0, 0), 0);
      roi++;
    end
    model_update();
    wait_records(30000);
    expect_quiet(200);
    check_counters();
  endtask

  // Run assign
  // Each engine's table gives one entry its own road, so a record tells
  // which engine made it. RoIs spaced apart find every engine free and must
  // go round-robin, each engine reading every bank in turn. A throughput run
  // follows, which must reach one 64-hit RoI every 20 cycles.
  localparam logic [7:0] TAG_ADDRESS = {3'd7, 5'd31};

  function automatic logic [63:0] tag_entry(int engine);
    return table_entry(1, 80 + 4 * engine, 80 + 4 * engine, 0, 4095, 25'(engine + 1));
  endfunction

  task automatic run_assign();
    localparam int ROIS = 128;
    localparam int SPACED = 48;
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    stored_event stored;
    roif_model engine_model [4];
    int tag_address [8];
    int first;
    int previous;
    real interval;
    bring_up();
    load_standard_table();
    hold_all();
    for (int engine = 0; engine < 4; engine++) begin
      table_write(4'(1 << engine), TAG_ADDRESS, tag_entry(engine));
      engine_model[engine] = new();
      engine_model[engine].copy_table(traffic.model);
      engine_model[engine].set_table(TAG_ADDRESS, tag_entry(engine));
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, TAG_ADDRESS, tag_entry(engine));
    end
    only_engines(4'hF);

    // Throughput: one sealed event of 64 hits per bank, descriptor i on bank
    // i mod 8, records taken at once
    record_ready_percent = 100;
    traffic.push_alignment(8'h1F, 0, 0);
    traffic.push_full_event(8'h20, 64, 0);
    model_update();
    wait_sealed(8'h20);
    for (int i = 0; i < ROIS; i++) begin
      traffic.push_descriptor(traffic.random_roi(8'h20, i, i == ROIS - 1, i % 8, 0, 64), 0);
    end
    model_update();
    wait_records(20000);
    if (records_since_reset == ROIS) begin
      interval = real'(last_record_cycle - first_record_cycle) / real'(ROIS - 1);
      $display("conflict-free interval: %0.2f cycles per 64-hit RoI, limit 20", interval);
      if (interval > 20.0) begin
        fail($sformatf("one 64-hit RoI every %0.2f cycles, limit 20", interval));
      end
    end else begin
      fail($sformatf("throughput run gave %0d records of %0d", records_since_reset, ROIS));
    end
    expect_quiet(100);

    // One tag hit per bank after a few others; stream B carries half of them
    for (int bank = 0; bank < 8; bank++) begin
      repeat (2) begin
        hits_a.push_back(traffic.random_hit(bank));
      end
      hits_b.push_back(hit_word(bank, 7, 31, traffic.random.below(4096), bank));
    end
    stored = number_hits(hits_a, hits_b);
    for (int bank = 0; bank < 8; bank++) begin
      tag_address[bank] = -1;
      for (int address = 0; address < stored.count[bank]; address++) begin
        if (stored.words[bank][address][27:20] == TAG_ADDRESS) begin
          tag_address[bank] = address;
        end
      end
    end
    traffic.push_hits(0, hits_a, 0, 1);
    traffic.push_hits(1, hits_b, 0, 1);
    traffic.push_marker(0, 8'h21, 0);
    traffic.push_marker(1, 8'h21, 0);
    model_update();
    wait_sealed(8'h21);

    // The model is not told of these descriptors: their records depend on
    // the engine, and each is wanted in one of four versions
    record_ready_percent = 90;
    first = engine_seen.size();
    for (int i = 0; i < SPACED; i++) begin
      logic [47:0] roi;
      logic [31:0] tag_hits [$];
      wanted_t wanted;
      int bank;
      bank = (i + i / 4) % 8;
      roi = descriptor(8'h21, 200 + i, i == SPACED - 1, bank, tag_address[bank], 1,
                       traffic.random.range(-8, 8), i % 4);
      tag_hits.delete();
      tag_hits.push_back(stored.words[bank][tag_address[bank]]);
      for (int engine = 0; engine < 4; engine++) begin
        wanted.record[engine] = engine_model[engine].make_record(roi, 4'd0, tag_hits);
      end
      wanted.choices = 4;
      expected.push_back(wanted);
      traffic.source_roi.push({16'd0, roi}, (i == 0) ? 0 : 40);
    end
    wait_records(20000);
    expect_quiet(100);

    // With every engine free, each RoI goes to the engine after the last one
    previous = -1;
    for (int i = first; i < engine_seen.size(); i++) begin
      if (engine_seen[i] < 0) begin
        previous = -1;
      end else begin
        if (previous >= 0 && engine_seen[i] != (previous + 1) % 4) begin
          fail($sformatf("RoI %0d went to engine %0d after engine %0d, wanted engine %0d",
                         i - first, engine_seen[i], previous, (previous + 1) % 4));
        end
        previous = engine_seen[i];
      end
    end
  endtask

  // Run pressure
  // Both streams write one bank at full rate, so that its write queue fills
  // while the other stream's bank has room. Four long RoIs read that bank at
  // once and fill the engines' request queues. More than 512 hits are on
  // their way when each event ends, with the next event waiting on the
  // streams.
  task automatic run_pressure();
    int crowded [4];
    int roi;
    bring_up();
    load_standard_table();
    record_ready_percent = 100;
    crowded = '{0, 5, 3, 6};
    roi = 0;
    traffic.push_alignment(8'h6F, 0, 0);
    for (int e = 0; e < 4; e++) begin
      logic [31:0] hits_a [$];
      logic [31:0] hits_b [$];
      stored_event stored;
      int busy;
      int quiet;
      int other;
      busy = crowded[e];
      quiet = busy ^ 2;
      other = (busy + 4) % 8;
      for (int i = 0; i < 120; i++) begin
        hits_a.push_back(traffic.random_hit(busy));
        hits_b.push_back(traffic.random_hit((i % 3 == 2) ? quiet : busy));
      end
      for (int i = 0; i < 110; i++) begin
        hits_a.push_back(traffic.random_hit((i % 2) ? other : quiet));
        hits_b.push_back(traffic.random_hit(other));
      end
      stored = number_hits(hits_a, hits_b);
      traffic.push_hits(0, hits_a, 0, 1);
      traffic.push_hits(1, hits_b, 0, 1);
      traffic.push_marker(0, 8'h70 + e, 0);
      traffic.push_marker(1, 8'h70 + e, 0);
      for (int i = 0; i < 4; i++) begin
        traffic.push_descriptor(descriptor(8'h70 + e, roi, 0, busy, i, stored.count[busy] - i,
                                           traffic.random_offset(), 0), 0);
        roi++;
      end
      for (int i = 0; i < 4; i++) begin
        int bank;
        bank = (i % 2) ? other : quiet;
        traffic.push_descriptor(descriptor(8'h70 + e, roi, i == 3, bank, i, stored.count[bank],
                                           traffic.random_offset(), 0), 0);
        roi++;
      end
    end
    model_update();
    wait_records(40000);
    expect_quiet(200);
    check_counters();
  endtask

  // Run judge
  // The distance of a head descriptor is the sealed event's number less its
  // own, modulo 256. From 1 to 128 it is older and gets a stale record. From
  // 129 to 255 it is newer: it ends the sealed event, which never saw its
  // last flag, and is read from its own event, which the streams send next.
  task automatic small_event(int event_number);
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    for (int i = 0; i < 8; i++) begin
      hits_a.push_back(traffic.random_hit(i));
      hits_b.push_back(traffic.random_hit((i + 3) % 8));
    end
    traffic.push_hits(0, hits_a, 10, 3);
    traffic.push_hits(1, hits_b, 10, 3);
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
  endtask

  task automatic run_judge();
    int older [8];
    int newer [8];
    int sealed;
    int roi;
    bring_up();
    load_standard_table();
    record_ready_percent = 80;
    older = '{128, 127, 112, 120, 1, 100, 128, 64};
    newer = '{129, 130, 132, 136, 144, 160, 192, 255};
    sealed = 8'h20;
    roi = 0;
    traffic.push_alignment(sealed - 1, 0, 0);
    small_event(sealed);
    for (int step = 0; step < 8; step++) begin
      int next;
      // The distance is the sealed number less the descriptor's, modulo 256
      next = (sealed - newer[step] + 256) % 256;
      traffic.push_descriptor(descriptor(sealed, roi, 0, step, 0, 2, 0, 0), 0);
      traffic.push_descriptor(descriptor((sealed - older[step] + 256) % 256, roi + 1, 0, 1, 0, 3,
                                         0, 0), 0);
      traffic.push_descriptor(descriptor(sealed, roi + 2, 0, (step + 4) % 8, 0, 3, 5, 1), 0);
      traffic.push_descriptor(descriptor((sealed - older[(step + 3) % 8] + 256) % 256, roi + 3,
                                         step % 2, 2, 1, 1, 0, 2), 0);
      roi += 4;
      model_update();
      wait_records(20000);

      // The next event's first descriptor ends this one, unless its last
      // flag came before
      small_event(next);
      traffic.push_descriptor(descriptor(next, roi, 0, 3, 0, 2, -3, 0), 0);
      roi++;
      sealed = next;
    end
    traffic.push_descriptor(descriptor(sealed, roi, 1, 0, 0, 1, 0, 0), 0);
    model_update();
    wait_records(20000);
    expect_quiet(200);
    check_counters();
  endtask

  // Run ring_reset_open
  // Ring resets alone, with the core running, each followed by a read from
  // one of the first ten edges that take a command. The ring side keeps the
  // crossing closed until its request has been acknowledged and the core's
  // acknowledge has fallen again. Its synchronizers start at 0, so it sees
  // the acknowledge on the third edge after the release at the earliest and
  // drops the request on the fourth. The core's acknowledge falls after that
  // edge and is seen on the seventh, so the crossing opens on the eighth and
  // takes the command on the ninth. The response needs four more edges to
  // cross and one to load, so none may start before the fourteenth edge.
  localparam int RING_FIRST_RESPONSE_EDGE = 14;
  localparam logic [31:0] TABLE_ADDRESS_MARK = 32'h0000_02A5;

  task automatic read_after_ring_reset(int hold_cycles, int first_edge, int pending_delay,
                                       real reset_offset_ns, ref int earliest, ref int latest);
    logic [7:0] status;
    logic [31:0] data;
    int response_edge;

    // A read of TABLE_ADDRESS met by the reset in the crossing, in the core
    // or on its way back, whose answer must never come out
    if (pending_delay >= 0) begin
      response_done = 0;
      response_expected = 1;
      ring_send('{COMMAND_READ, REG_TABLE_ADDRESS});
      ring_wait(pending_delay);
      #(reset_offset_ns - 1.0);
    end
    start_ring_reset();
    ring_wait(hold_cycles);
    end_ring_reset();

    // Edge k after the release is sampled as ring cycle release + 4 + k
    while (ring_cycle < ring_release_cycle + 1 + first_edge) begin
      @(posedge ring_clk);
    end
    ring_read(REG_ID, status, data);
    bench_log::check_response($sformatf("read from edge %0d after a ring reset", first_edge),
                              status, data, RESPONSE_DONE, ID_VALUE);
    if (!response_done) begin
      return;
    end
    response_edge = int'(response_start_cycle - ring_release_cycle) - 4;
    if (response_edge < RING_FIRST_RESPONSE_EDGE) begin
      fail($sformatf("read from edge %0d after a ring reset answered from edge %0d, before the crossing could reopen (edge %0d at the earliest)",
                     first_edge, response_edge, RING_FIRST_RESPONSE_EDGE));
    end
    earliest = response_edge < earliest ? response_edge : earliest;
    latest = response_edge > latest ? response_edge : latest;
  endtask

  task automatic run_ring_reset_open();
    int earliest;
    int latest;
    earliest = 1000;
    latest = 0;
    expect_write(REG_TABLE_ADDRESS, TABLE_ADDRESS_MARK, RESPONSE_DONE, TABLE_ADDRESS_MARK,
                 "TABLE_ADDRESS before the ring resets");
    for (int round = 0; round < 42; round++) begin
      read_after_ring_reset(4 + round % 4, 1 + round % 10, round < 10 ? -1 : 1 + (round - 10) / 4,
                            1.0 + 10.0 * (round % 4), earliest, latest);
    end
    expect_read(REG_TABLE_ADDRESS, RESPONSE_DONE, TABLE_ADDRESS_MARK,
                "TABLE_ADDRESS after the ring resets");
    $display("first responses after a ring reset alone started on edges %0d to %0d after the release",
             earliest, latest);
  endtask

  // Run ring_start
  // Ring bytes sampled on the first three ring_clk edges after ring_rst_n
  // rises are ignored. Then both resets: commands from the first edge that
  // takes them are answered not ready, or done with the right data, and
  // done once eight ring cycles have passed after the core's release.
  task automatic short_frame_after_ring_reset(int variant);
    logic [7:0] frame [$];
    int first_edge;
    case (variant)
      0: begin
        frame = '{COMMAND_READ, REG_ID};
        first_edge = 1;
      end
      1: begin
        frame = '{COMMAND_WRITE};
        first_edge = 1;
      end
      default: begin
        frame = '{COMMAND_READ};
        first_edge = 2;
      end
    endcase
    start_ring_reset();
    ring_wait(5);
    end_ring_reset();
    ring_wait(first_edge - 1);
    foreach (frame[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      ring_wait(1);
    end
    ring_in_valid = 1'b0;
    ring_wait(40);
    expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, "ID after a frame in the ignored edges");
  endtask

  // Both domains reset, released in either order, then reads back to back
  // from the first edge that takes a command
  task automatic commands_after_resets(bit core_first, int delay, real phase_ns);
    logic [7:0] status;
    logic [31:0] data;
    bit done_seen;
    longint core_release_ring;
    start_core_reset();
    start_ring_reset();
    ring_wait(5);
    if (core_first) begin
      repeat (delay) begin
        @(posedge clk);
      end
      #(phase_ns);
      rst_n = 1'b1;
      core_release_cycle = core_cycle;
      core_release_ring = ring_cycle;
      end_ring_reset();
    end else begin
      end_ring_reset();
      repeat (delay) begin
        @(posedge clk);
      end
      #(phase_ns);
      rst_n = 1'b1;
      core_release_cycle = core_cycle;
      core_release_ring = ring_cycle;
    end

    // The first byte is sampled on the fourth edge after the ring's release
    while (ring_cycle < ring_release_cycle + 2) begin
      @(posedge ring_clk);
    end
    done_seen = 0;
    for (int i = 0; i < 14; i++) begin
      longint start_cycle;
      start_cycle = ring_cycle + 1;
      ring_read((i % 2) ? REG_ID : REG_CONTROL, status, data);
      if (status == RESPONSE_DONE) begin
        done_seen = 1;
        if (data !== ((i % 2) ? ID_VALUE : 32'h0)) begin
          fail($sformatf("read %0d after the resets answered %08h", i, data));
        end
      end else if (status == RESPONSE_NOT_READY) begin
        if (done_seen || start_cycle > core_release_ring + 9) begin
          fail($sformatf("read %0d, sent %0d ring cycles after the core's release, answered not ready",
                         i, start_cycle - core_release_ring));
        end
        if (data !== 0) begin
          fail("a not-ready answer carries data");
        end
      end else begin
        fail($sformatf("read %0d after the resets answered status %02h", i, status));
      end
    end
    if (!done_seen) begin
      fail("no command was carried out after the resets");
    end
  endtask

  task automatic run_ring_start();
    bring_up();
    for (int variant = 0; variant < 3; variant++) begin
      short_frame_after_ring_reset(variant);
    end
    for (int round = 0; round < 16; round++) begin
      commands_after_resets(round % 2, (round / 2) * 4, real'((round * 7) % 5) + 0.5);
    end
    run_ring_reset_open();
    expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, "ID at the end");
  endtask

  // Run selection
  initial begin
    ring_commands = 0;
    records_total = 0;
    records_since_reset = 0;
    roi_accepted_base = 0;
    record_ready_percent = 100;
    core_reset_window = 1;
    ring_reset_window = 1;
    beat_phase = 0;
    record_held = 0;
    response_expected = 0;
    response_done = 0;
    response_length = 0;
    response_start_cycle = 0;
    frame_length = 0;
    frame_last_cycle = 0;
    data_low_written = '0;
    data_high_written = '0;
    first_record_cycle = 0;
    last_record_cycle = 0;
    taken_roi = 0;
    taken_a = 0;
    taken_b = 0;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    roi_in_valid = 1'b0;
    roi_in_data = '0;
    hit_a_valid = 1'b0;
    hit_a_data = '0;
    hit_b_valid = 1'b0;
    hit_b_data = '0;
    rec_out_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "roads";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    traffic = new(seed);
    timing = new(seed ^ 32'h3C3C_A5A5);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("roif_directed_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed,
             period_ns);

    // A reset synchronizer that starts low gives no falling edge to the
    // flip-flops behind it, so a second reset follows the first
    bring_up();

    case (test_name)
      "roads": run_roads();
      "assign": run_assign();
      "judge": run_judge();
      "pressure": run_pressure();
      "ring_start": run_ring_start();
      "ring_reset_open": run_ring_reset_open();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

// Ports, clocks, monitors, ring and table tasks shared by the roif_top testbenches

  // The specification sets ROADS to 96. Table entries that reach past road 47
  // rely on it, and the bench model gets their ranges cut there.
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

  // Traffic, its model and the handshake timing
  roif_traffic  traffic;
  random_stream timing;

  // A record is wanted as one of up to four versions, one per engine, when
  // the engines' tables differ
  typedef struct {
    logic [127:0] record [4];
    int           choices;
  } wanted_t;

  wanted_t      expected [$];
  logic [127:0] received [$];
  longint       record_cycles [$];
  int           engine_seen [$];

  // Core ports
  int          record_ready_percent;
  bit          record_stall;
  int          record_beats_left;
  bit          core_reset_window;
  longint      core_release_cycle;
  bit          first_transfer_watch;
  longint      first_roi_cycle;
  longint      first_a_cycle;
  longint      first_b_cycle;
  bit          taken_roi;
  bit          taken_a;
  bit          taken_b;
  bit          beat_phase;
  logic [63:0] first_beat;
  bit          record_held;
  logic [63:0] record_held_data;
  int          records_since_reset;
  int          clipped_since_reset;
  int          records_total;
  longint      first_record_cycle;
  longint      last_record_cycle;
  longint      last_roi_accept_cycle;
  longint      roi_blocked_samples;
  int          roi_accepted_base;
  longint      roi_taken_cycles [$];
  bit          stream_watch;
  longint      stream_moved_cycle;
  bit          break_expect;

  // Ring ports
  bit          trace_ring;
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
  logic [31:0] control_written;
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

  // Traffic contents
  function automatic int random_below(int n);
    return traffic.random.below(n);
  endfunction

  function automatic int random_range(int low, int high);
    return traffic.random.range(low, high);
  endfunction

  function automatic bit random_chance(int percent);
    return traffic.random.chance(percent);
  endfunction

  function automatic int random_offset();
    return traffic.random_offset();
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
    watchdog_cycles = 400000;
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
    if (record[64 + 12 + STATUS_CLIPPED]) begin
      clipped_since_reset++;
    end
    if (records_since_reset == 1) begin
      first_record_cycle = core_cycle;
    end
    last_record_cycle = core_cycle;
    received.push_back(record);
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

    // First transfers after a core reset
    if (first_transfer_watch) begin
      if (taken_roi && first_roi_cycle < 0) begin
        first_roi_cycle = core_cycle;
      end
      if (taken_a && first_a_cycle < 0) begin
        first_a_cycle = core_cycle;
      end
      if (taken_b && first_b_cycle < 0) begin
        first_b_cycle = core_cycle;
      end
    end

    if (taken_roi) begin
      last_roi_accept_cycle = core_cycle;
      roi_taken_cycles.push_back(core_cycle);
    end
    if (stream_watch && (taken_a || taken_b) && stream_moved_cycle < 0) begin
      stream_moved_cycle = core_cycle;
    end
    if (roi_in_valid && roi_in_ready === 1'b0 && rst_n) begin
      roi_blocked_samples++;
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
      if (record_beats_left > 0) begin
        record_beats_left--;
        record_stall = record_beats_left == 0;
      end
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
    rec_out_ready = !record_stall && timing.chance(record_ready_percent);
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

  always @(ring_sample) begin
    if (trace_ring && (ring_in_valid || ring_out_valid)) begin
      $display("ring cycle %0d: in %b %02h out %b %02h", ring_cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end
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

  // Commands are carried out one at a time by their own process. The runs
  // only hand over a frame and wait, which keeps the compiled bench small.
  logic [7:0]  request_frame [$];
  bit          request_waiting;
  logic [7:0]  request_status;
  logic [31:0] request_data;

  initial begin
    request_waiting = 0;
    forever begin
      wait (request_waiting);
      ring_commands++;
      response_done = 0;
      response_expected = 1;
      ring_send(request_frame);
      for (int i = 0; i < 40 && !response_done; i++) begin
        @(ring_sample);
        #0.1;
      end
      if (!response_done) begin
        fail($sformatf("no ring response to frame %p", request_frame));
        response_expected = 0;
        request_status = 8'hFF;
        request_data = '0;
      end else begin
        request_status = response_bytes[0];
        request_data = response_word();
      end
      request_waiting = 0;
    end
  end

  task automatic ring_transaction(logic [7:0] frame [$], output logic [7:0] status,
                                  output logic [31:0] data);
    request_frame = frame;
    request_waiting = 1;
    wait (!request_waiting);
    status = request_status;
    data = request_data;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] status,
                           output logic [31:0] data);
    ring_transaction('{COMMAND_READ, address}, status, data);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, output logic [7:0] status,
                            output logic [31:0] data);
    ring_transaction('{COMMAND_WRITE, address, value[31:24], value[23:16], value[15:8],
                       value[7:0]}, status, data);
    if (address == REG_CONTROL && status == RESPONSE_DONE) begin
      control_written = value & 32'hF;
    end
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

  task automatic expect_frame(logic [7:0] frame [$], logic [7:0] want_status,
                              logic [31:0] want_data, string what);
    logic [7:0] status;
    logic [31:0] data;
    ring_transaction(frame, status, data);
    bench_log::check_response(what, status, data, want_status, want_data);
  endtask

  // STATUS fields that hold in every state
  task automatic read_status(output logic [31:0] value);
    logic [7:0] status;
    ring_read(REG_STATUS, status, value);
    if (status !== RESPONSE_DONE) begin
      fail($sformatf("STATUS read answered %02h", status));
    end
    if (value[31:16] !== '0 || value[7:6] !== '0) begin
      fail($sformatf("STATUS %08h has unused bits set", value));
    end
    if (!value[4] && value[15:8] !== '0) begin
      fail($sformatf("STATUS %08h gives an event number with no event sealed", value));
    end
    if ((value[3:0] & ~control_written[3:0]) !== '0) begin
      fail($sformatf("STATUS %08h shows an engine drained that is not held (CONTROL %h)",
                     value, control_written[3:0]));
    end
  endtask

  task automatic wait_drained(logic [3:0] engines);
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      read_status(value);
      if ((value[3:0] & engines) == engines) begin
        return;
      end
    end
    fail($sformatf("engines %04b never drained (STATUS %08h)", engines, value));
  endtask

  task automatic wait_sealed(logic [7:0] event_number);
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      read_status(value);
      if (value[4] && value[15:8] == event_number) begin
        if (!value[5]) begin
          fail($sformatf("STATUS %08h: an event is sealed but the writer is not aligned", value));
        end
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

  // Table access needs the engines held and drained
  task automatic hold_all();
    expect_write(REG_CONTROL, 32'hF, RESPONSE_DONE, 32'hF, "CONTROL hold all");
    wait_drained(4'hF);
  endtask

  // Pattern tables
  // Roads at or above ROADS do not exist, so the model gets the range cut there
  function automatic logic [63:0] clamp_entry(logic [63:0] entry);
    if (entry[30:24] > 7'(ROADS - 1)) begin
      entry[30:24] = 7'(ROADS - 1);
    end
    return entry;
  endfunction

  // Writes one entry into the given engines, the data registers only when
  // they change. The model follows entries written into every engine.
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

  // Most runs keep every range below road 48, so that their results hold for
  // any legal ROADS
  task automatic table_write_all(logic [7:0] address, logic [63:0] entry);
    if (entry[38] && entry[37:31] <= entry[30:24] && entry[30:24] >= ROADS_SAFE) begin
      fail($sformatf("table entry %02h reaches road %0d, so the result depends on ROADS",
                     address, entry[30:24]));
    end
    table_write(4'hF, address, entry);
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

  // Hold every engine, write the entries, release
  task automatic load_table(logic [63:0] entries [256], bit used [256], bit release_hold = 1);
    hold_all();
    for (int address = 0; address < 256; address++) begin
      if (used[address]) begin
        table_write_all(8'(address), entries[address]);
      end
    end
    if (release_hold) begin
      expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");
    end
  endtask

  task automatic load_standard_table(bit release_hold = 1);
    logic [63:0] entries [256];
    bit used [256];
    for (int address = 0; address < 256; address++) begin
      used[address] = 0;
      entries[address] = '0;
    end
    for (int layer = 0; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 2; coarse++) begin
        if (roif_traffic::standard_used(layer, coarse)) begin
          entries[{3'(layer), 5'(coarse)}] = roif_traffic::standard_entry(layer, coarse);
          used[{3'(layer), 5'(coarse)}] = 1;
        end
      end
    end
    load_table(entries, used, release_hold);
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

  // No record may follow the last expected one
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

  // Counters against the model and the port counts since the last core reset
  task automatic check_counters();
    logic [31:0] want [9];
    string names [9];
    want[0] = traffic.model.events;
    want[1] = traffic.source_roi.accepted - roi_accepted_base;
    want[2] = records_since_reset;
    want[3] = traffic.model.dropped_hits;
    want[4] = traffic.model.protocol_errors;
    want[5] = traffic.model.marker_mismatches;
    want[6] = traffic.model.stale_descriptors;
    want[7] = traffic.model.discarded_words;
    want[8] = clipped_since_reset;
    names = '{"EVENTS", "DESCRIPTORS", "RECORDS", "DROPPED_HITS", "PROTOCOL_ERRORS",
              "MARKER_MISMATCHES", "STALE_DESCRIPTORS", "DISCARDED_WORDS", "CLIPPED_RECORDS"};
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(REG_EVENTS + i), RESPONSE_DONE, want[i] & 32'hFFFF, names[i]);
    end
  endtask

  // RECORDS and CLIPPED_RECORDS alone, for reads between the beats of a record
  task automatic check_record_counters(string when);
    expect_read(REG_RECORDS, RESPONSE_DONE, records_since_reset & 32'hFFFF, {"RECORDS ", when});
    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, clipped_since_reset & 32'hFFFF,
                {"CLIPPED_RECORDS ", when});
  endtask

  // Lets the given number of record beats through, then holds rec_out_ready
  // low again. The hold is set on the sample before the edge that takes the
  // last beat, so rec_out_ready is already low for the next edge.
  task automatic pass_beats(int beats, int timeout_cycles);
    int waited;
    record_beats_left = beats;
    record_stall = 0;
    waited = 0;
    while (record_beats_left > 0 && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (record_beats_left > 0) begin
      fail($sformatf("%0d of %0d record beats not taken after %0d cycles", record_beats_left,
                     beats, timeout_cycles));
      record_beats_left = 0;
      record_stall = 1;
    end
  endtask

  task automatic wait_record_valid(int timeout_cycles);
    int waited;
    waited = 0;
    while (rec_out_valid !== 1'b1 && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (rec_out_valid !== 1'b1) begin
      fail($sformatf("no record beat on rec_out after %0d cycles", timeout_cycles));
    end
  endtask

  // Resets
  task automatic start_core_reset();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    core_reset_window = 1;
    first_transfer_watch = 0;
    expected.delete();
    beat_phase = 0;
    record_held = 0;
    records_since_reset = 0;
    clipped_since_reset = 0;
    roi_accepted_base = traffic.source_roi.accepted;

    traffic.restart_model();
    control_written = '0;
    data_low_written = '0;
    data_high_written = '0;
  endtask

  task automatic end_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_release_cycle = core_cycle;
    first_roi_cycle = -1;
    first_a_cycle = -1;
    first_b_cycle = -1;
    first_transfer_watch = 1;
  endtask

  // Each port waiting with valid high must transfer on the first edge that the
  // reset allows: released on the third edge, ready at the fourth.
  function automatic void check_first(string port, longint taken);
    longint edges;
    edges = taken - core_release_cycle;
    if (taken < 0 || edges < 4 || edges > 5) begin
      fail($sformatf("first transfer on %s after reset %0d edges after rst_n rose, wanted 4 or 5",
                     port, (taken < 0) ? -1 : edges));
    end
  endfunction

  task automatic check_first_transfers(bit roi, bit stream_a, bit stream_b);
    core_wait(8);
    first_transfer_watch = 0;
    $display("first transfers, edges after rst_n rose: roi_in %0d, hit_a %0d, hit_b %0d",
             first_roi_cycle - core_release_cycle, first_a_cycle - core_release_cycle,
             first_b_cycle - core_release_cycle);
    if (roi) begin
      check_first("roi_in", first_roi_cycle);
    end
    if (stream_a) begin
      check_first("hit_a", first_a_cycle);
    end
    if (stream_b) begin
      check_first("hit_b", first_b_cycle);
    end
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

  // Both resets for six ring cycles
  task automatic bring_up();
    start_core_reset();
    start_ring_reset();
    repeat (6) begin
      @(posedge ring_clk);
    end
    end_ring_reset();
    end_core_reset();
    first_transfer_watch = 0;
    core_wait(6);

    // The ring side learns of the core's release through a synchronizer, so
    // the first command waits a few ring cycles
    while (ring_cycle < ring_release_cycle + 10) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void expect_model(string what, int got, int want);
    if (got != want) begin
      fail($sformatf("bench model: %s is %0d, the scenario gives %0d", what, got, want));
    end
  endfunction

  // Every run starts here: settings from the plusargs, then both resets
  task automatic start_bench(string bench, string default_test);
    ring_commands = 0;
    records_total = 0;
    records_since_reset = 0;
    clipped_since_reset = 0;
    roi_accepted_base = 0;
    record_ready_percent = 100;
    record_stall = 0;
    record_beats_left = 0;
    core_reset_window = 1;
    ring_reset_window = 1;
    first_transfer_watch = 0;
    beat_phase = 0;
    record_held = 0;
    response_expected = 0;
    response_done = 0;
    response_length = 0;
    response_start_cycle = 0;
    frame_length = 0;
    frame_last_cycle = 0;
    control_written = '0;
    data_low_written = '0;
    data_high_written = '0;
    last_roi_accept_cycle = 0;
    roi_blocked_samples = 0;
    first_record_cycle = 0;
    last_record_cycle = 0;
    taken_roi = 0;
    taken_a = 0;
    taken_b = 0;
    stream_watch = 0;
    stream_moved_cycle = -1;

    // Both resets start high and fall at 1 ns, so that flip-flops with an
    // asynchronous reset see an edge whatever state they start in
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
      test_name = default_test;
    end
    trace_ring = $test$plusargs("trace_ring");
    // Wrong expectations for next_event and same_bank, which must then fail
    break_expect = $test$plusargs("break_expect");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    traffic = new(seed);
    timing = new(seed ^ 32'h3C3C_A5A5);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("%s: test %s, seed %0d, clk period %0.3f ns", bench, test_name, seed, period_ns);

    // A reset synchronizer that starts low gives no falling edge to the
    // flip-flops behind it, which then keep their start values in simulation.
    // A second reset after the first has been released reaches all of them.
    bring_up();
  endtask

// Unit bench for ring_node and reset_control on unrelated, jittered clocks
`timescale 1ns / 1ps

module ring_node_tb;

  localparam logic [7:0] READ_CODE  = 8'h10;
  localparam logic [7:0] WRITE_CODE = 8'h20;
  localparam logic [31:0] ID_VALUE  = 32'h524F4946;
  localparam int LATENCY_LIMIT      = 32;

  // Pins and ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         core_rst_n;
  logic         engine_rst_n;
  logic         ring_side_rst_n;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [3:0]   engine_hold;
  logic [3:0]   engine_drained = 4'd0;
  logic         event_sealed = 1'b0;
  logic [7:0]   event_number = 8'd0;
  logic         writer_aligned = 1'b0;
  logic [1:0]   increment [8];
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic [3:0]   cfg_done = 4'd0;
  logic [3:0]   cfg_refused = 4'd0;
  logic [255:0] cfg_rdata = '0;

  reset_control u_reset_control (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .engine_rst_n    (engine_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  ring_node dut (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .ring_clk              (ring_clk),
    .ring_side_rst_n       (ring_side_rst_n),
    .test_mode             (test_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .engine_hold           (engine_hold),
    .engine_drained        (engine_drained),
    .event_sealed          (event_sealed),
    .event_number          (event_number),
    .writer_aligned        (writer_aligned),
    .events_inc            (increment[0][0]),
    .descriptors_inc       (increment[1][0]),
    .records_inc           (increment[2][0]),
    .dropped_hits_inc      (increment[3]),
    .protocol_errors_inc   (increment[4][0]),
    .marker_mismatches_inc (increment[5][0]),
    .stale_descriptors_inc (increment[6][0]),
    .discarded_words_inc   (increment[7]),
    .clipped_records_inc   (1'b0),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (cfg_done),
    .cfg_refused           (cfg_refused),
    .cfg_rdata             (cfg_rdata)
  );

  // Bookkeeping
  int passes = 0;
  int errors = 0;
  int dropped_responses = 0;
  int local_not_ready = 0;
  int core_side_clears = 0;
  int ring_side_clears = 0;
  int core_reset_outcome [2];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // Clocks: 7.30 ns and 40 ns on average, each half period jittered
  real clk_jitter = 0.3;
  real ring_jitter = 2.0;

  function automatic real jitter(input real limit);
    return limit * ($itor($urandom_range(0, 2000)) / 1000.0 - 1.0);
  endfunction

  initial begin
    forever begin
      #(3.65 + jitter(clk_jitter));
      clk = !clk;
    end
  end

  initial begin
    #(13.1);
    forever begin
      #(20.0 + jitter(ring_jitter));
      ring_clk = !ring_clk;
    end
  end

  int ring_edges = 0;
  int core_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(posedge clk) begin
    core_edges++;
  end

  // Counter traffic and its model
  bit         traffic = 1'b0;
  logic [1:0] forced [8];
  bit         forcing = 1'b0;
  logic [15:0] model_count [8];

  function automatic logic [1:0] step_limit(input int index);
    return (index == 3 || index == 7) ? 2'd3 : 2'd1;
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      increment[i] = 2'd0;
      forced[i] = 2'd0;
      model_count[i] = 16'd0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (forcing) begin
        increment[i] = forced[i];
      end else if (traffic && $urandom_range(0, 3) == 0) begin
        increment[i] = 2'($urandom_range(1, int'(step_limit(i))));
      end else begin
        increment[i] = 2'd0;
      end
    end
  end

  // The counters count on an edge where the core reset was already released
  always @(posedge clk) begin
    if (core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        model_count[i] = model_count[i] + 16'(increment[i]);
      end
    end
  end

  always @(negedge core_rst_n) begin
    for (int i = 0; i < 8; i++) begin
      model_count[i] = 16'd0;
    end
  end

  // Stand-in engines
  logic [63:0] table_memory [4][256];
  int          engine_latency [4];
  bit          engine_refuses [4];
  bit          access_pending [4];
  int          access_countdown [4];
  bit          access_write [4];
  logic [7:0]  access_address [4];
  logic [63:0] access_data [4];
  int          table_writes = 0;
  int          table_writes_finished = 0;
  int          cfg_pulses = 0;

  initial begin
    for (int e = 0; e < 4; e++) begin
      engine_latency[e] = 3;
      engine_refuses[e] = 1'b0;
      access_pending[e] = 1'b0;
      for (int a = 0; a < 256; a++) begin
        table_memory[e][a] = {32'(e), 24'(a), 8'h5A};
      end
    end
  end

  always @(negedge clk) begin
    cfg_done = 4'd0;
    cfg_refused = 4'd0;
    for (int e = 0; e < 4; e++) begin
      if (access_pending[e]) begin
        access_countdown[e]--;
        if (access_countdown[e] == 0) begin
          access_pending[e] = 1'b0;
          cfg_done[e] = 1'b1;
          cfg_refused[e] = engine_refuses[e];
          if (!engine_refuses[e]) begin
            if (access_write[e]) begin
              table_memory[e][access_address[e]] = access_data[e];
              table_writes++;
            end else begin
              cfg_rdata[64 * e +: 64] = table_memory[e][access_address[e]];
            end
          end
        end
      end
    end
    if (cfg_valid != 4'd0) begin
      cfg_pulses++;
      check($onehot(cfg_valid), "cfg_valid has more than one bit set");
      for (int e = 0; e < 4; e++) begin
        if (cfg_valid[e]) begin
          check(engine_drained[e], $sformatf("cfg_valid to engine %0d, which is not drained", e));
          check(!access_pending[e], "cfg_valid while an access is pending");
          access_pending[e] = 1'b1;
          access_countdown[e] = engine_latency[e];
          access_write[e] = cfg_write;
          access_address[e] = cfg_addr;
          access_data[e] = cfg_wdata;
        end
      end
    end
  end

  // No unknown value on the outputs once both resets have acted
  bit outputs_known = 1'b0;

  always @(negedge clk) begin
    if (outputs_known) begin
      check(!$isunknown({engine_hold, cfg_valid, cfg_write, cfg_addr, cfg_wdata}), "unknown core-side output");
    end
  end

  always @(negedge ring_clk) begin
    if (outputs_known) begin
      check(!$isunknown({ring_out_valid, ring_out_data}), "unknown ring output");
    end
  end

  logic [3:0] cfg_valid_last = 4'd0;

  always @(negedge clk) begin
    check((cfg_valid & cfg_valid_last) == 4'd0, "cfg_valid longer than one cycle");
    cfg_valid_last = cfg_valid;
  end

  // Response monitor: five consecutive bytes, data 0 between responses
  typedef struct {
    logic [7:0]  status;
    logic [31:0] data;
    int          first_edge;
  } response_t;

  response_t   responses [$];
  int          response_bytes = 0;
  int          response_first = 0;
  logic [39:0] response_shift = '0;

  always @(negedge ring_clk) begin
    if (!ring_side_rst_n) begin
      check(!ring_out_valid && ring_out_data == 8'd0, "ring_out active while the ring is in reset");
      response_bytes = 0;
    end else if (ring_out_valid) begin
      if (response_bytes == 0) begin
        response_first = ring_edges;
      end
      response_shift = {response_shift[31:0], ring_out_data};
      response_bytes++;
      if (response_bytes == 5) begin
        responses.push_back('{response_shift[39:32], response_shift[31:0], response_first});
        response_bytes = 0;
      end
    end else begin
      check(ring_out_data == 8'd0, "ring_out_data not 0 while ring_out_valid is low");
      check(response_bytes == 0, "response shorter than five bytes");
      response_bytes = 0;
    end
  end

  // Ring controller
  int last_byte_edge = 0;
  int first_byte_edge = 0;
  int ignored_frames = 0;
  int taken_frames = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int read_latency_min = 1000;
  int read_latency_max = 0;
  int read_latency_count [64];
  int reset_latency_count [64];
  bit after_ring_reset = 1'b0;

  // Bytes change at falling edges, or the first one at once when asked
  task automatic send_frame(input logic [7:0] frame [8], input int length, input bit at_once = 1'b0);
    for (int i = 0; i < length; i++) begin
      if (i != 0) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else if (!at_once) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      last_byte_edge = ring_edges + 1;
      if (i == 0) begin
        first_byte_edge = ring_edges + 1;
      end
    end
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // Waits for one response; the caller says whether none is acceptable
  task automatic await_response(output response_t response, output bit received, input bit is_read);
    int waited;
    waited = 0;
    received = 1'b0;
    while (responses.size() == 0 && waited < 60) begin
      @(negedge ring_clk);
      waited++;
    end
    while (response_bytes != 0) begin
      @(negedge ring_clk);
    end
    if (responses.size() != 0) begin
      int latency;
      response = responses.pop_front();
      received = 1'b1;
      latency = response.first_edge - last_byte_edge;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (is_read && response.status == 8'h00) begin
        if (latency < read_latency_min) read_latency_min = latency;
        if (latency > read_latency_max) read_latency_max = latency;
        if (latency >= 0 && latency < 64) begin
          if (after_ring_reset) begin
            reset_latency_count[latency]++;
          end else begin
            read_latency_count[latency]++;
          end
        end
      end
      check(latency <= LATENCY_LIMIT, $sformatf("response started %0d ring cycles after the last byte", latency));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output response_t response);
    logic [7:0] frame [8];
    bit received;
    frame[0] = READ_CODE;
    frame[1] = address;
    send_frame(frame, 2);
    await_response(response, received, 1'b1);
    check(received, $sformatf("no response to a read of 0x%02h", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, output response_t response);
    logic [7:0] frame [8];
    bit received;
    frame[0] = WRITE_CODE;
    frame[1] = address;
    frame[2] = value[31:24];
    frame[3] = value[23:16];
    frame[4] = value[15:8];
    frame[5] = value[7:0];
    send_frame(frame, 6);
    await_response(response, received, 1'b0);
    check(received, $sformatf("no response to a write of 0x%02h", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [7:0] status, input logic [31:0] value);
    response_t response;
    read_register(address, response);
    check(response.status == status && response.data == value,
          $sformatf("read 0x%02h gave %02h %08h, expected %02h %08h", address, response.status, response.data, status, value));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] status,
                              input logic [31:0] after);
    response_t response;
    write_register(address, value, response);
    check(response.status == status && response.data == after,
          $sformatf("write 0x%02h gave %02h %08h, expected %02h %08h", address, response.status, response.data, status, after));
  endtask

  task automatic expect_bad_frame(input logic [7:0] frame [8], input int length);
    response_t response;
    bit received;
    send_frame(frame, length);
    await_response(response, received, 1'b0);
    check(received && response.status == 8'h02 && response.data == 32'd0,
          $sformatf("frame of %0d bytes starting %02h not answered as a bad command", length, frame[0]));
  endtask

  // Counter read, checked against the model over the time the command took
  task automatic expect_counter(input int index);
    response_t response;
    logic [15:0] count_before;
    logic [15:0] count_after;
    count_before = model_count[index];
    read_register(8'h10 + 8'(index), response);
    count_after = model_count[index];
    check(response.status == 8'h00 && response.data[31:16] == 16'd0 &&
          16'(response.data[15:0] - count_before) <= 16'(count_after - count_before),
          $sformatf("counter %0d read %08h, model from %0d to %0d", index, response.data, count_before, count_after));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Reset release: count own edges from the pin's rise to the output's rise
  task automatic check_core_release;
    int start;
    @(negedge clk);
    rst_n = 1'b1;
    start = core_edges;
    @(posedge core_rst_n);
    check(core_edges - start == 3, $sformatf("core reset released after %0d clk edges", core_edges - start));
    @(posedge engine_rst_n);
    check(core_edges - start == 4, $sformatf("engine reset released after %0d clk edges", core_edges - start));
  endtask

  task automatic check_ring_release;
    int start;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    start = ring_edges;
    @(posedge ring_side_rst_n);
    check(ring_edges - start == 3, $sformatf("ring reset released after %0d ring edges", ring_edges - start));
  endtask

  // Tests
  task automatic test_resets_in_test_mode;
    test_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    check(core_rst_n && engine_rst_n && ring_side_rst_n, "test mode: resets do not follow their pins high");
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !engine_rst_n && ring_side_rst_n, "test mode: core resets do not follow rst_n");
    ring_rst_n = 1'b0;
    #1;
    check(!ring_side_rst_n, "test mode: ring reset does not follow ring_rst_n");
    test_mode = 1'b0;
    #1;
  endtask

  task automatic test_registers;
    logic [7:0] frame [8];
    expect_read(8'h00, 8'h00, ID_VALUE);
    expect_write(8'h01, 32'hFFFF_FFF5, 8'h00, 32'h0000_0005);
    check(engine_hold == 4'h5, "engine_hold does not follow CONTROL");
    expect_read(8'h01, 8'h00, 32'h0000_0005);
    expect_write(8'h03, 32'hFFFF_F2A5, 8'h00, 32'h0000_02A5);
    expect_write(8'h04, 32'h1234_5678, 8'h00, 32'h1234_5678);
    expect_write(8'h05, 32'h9ABC_DEF0, 8'h00, 32'h9ABC_DEF0);
    expect_read(8'h04, 8'h00, 32'h1234_5678);
    expect_read(8'h05, 8'h00, 32'h9ABC_DEF0);
    expect_read(8'h06, 8'h00, 32'h0000_0000);

    // Status inputs
    engine_drained = 4'b1010;
    writer_aligned = 1'b1;
    event_number = 8'h3C;
    event_sealed = 1'b0;
    expect_read(8'h02, 8'h00, 32'h0000_002A);
    event_sealed = 1'b1;
    expect_read(8'h02, 8'h00, 32'h0000_3C3A);
    event_sealed = 1'b0;
    writer_aligned = 1'b0;
    engine_drained = 4'd0;

    // Bad commands, and nothing changed
    expect_write(8'h00, 32'h0000_0001, 8'h02, 32'd0);
    expect_write(8'h02, 32'h0000_0001, 8'h02, 32'd0);
    expect_write(8'h10, 32'h0000_0001, 8'h02, 32'd0);
    expect_read(8'h07, 8'h02, 32'd0);
    expect_read(8'h0F, 8'h02, 32'd0);
    expect_read(8'h18, 8'h00, 32'd0);
    expect_read(8'h19, 8'h02, 32'd0);
    expect_write(8'h80, 32'h0000_0001, 8'h02, 32'd0);
    frame[0] = 8'h30;
    frame[1] = 8'h01;
    expect_bad_frame(frame, 2);
    frame[0] = READ_CODE;
    expect_bad_frame(frame, 1);
    frame[2] = 8'h00;
    expect_bad_frame(frame, 3);
    frame[0] = WRITE_CODE;
    frame[1] = 8'h01;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    frame[4] = 8'h00;
    frame[5] = 8'h0F;
    frame[6] = 8'h0F;
    frame[7] = 8'h0F;
    expect_bad_frame(frame, 5);
    expect_bad_frame(frame, 7);
    expect_bad_frame(frame, 8);
    expect_read(8'h01, 8'h00, 32'h0000_0005);
  endtask

  task automatic test_ignored_frame;
    logic [7:0] frame [8];
    response_t response;
    bit received;

    // A write while the read's response is pending gets nothing and does nothing
    frame[0] = READ_CODE;
    frame[1] = 8'h01;
    send_frame(frame, 2);
    frame[0] = WRITE_CODE;
    frame[1] = 8'h01;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    frame[4] = 8'h00;
    frame[5] = 8'h0A;
    send_frame(frame, 6);
    await_response(response, received, 1'b0);
    check(received && response.status == 8'h00 && response.data == 32'h5, "read before an ignored frame");
    ring_idle(40);
    check(responses.size() == 0, "the ignored frame got a response");
    expect_read(8'h01, 8'h00, 32'h0000_0005);

    // A second frame at every point of the first one's wait and response: it is
    // ignored when its first byte is sampled before ring_out_valid falls
    for (int gap = 0; gap < 18; gap++) begin
      int command_last;
      int second_first;
      int second_last;
      response_t second;
      frame[0] = READ_CODE;
      frame[1] = 8'h01;
      send_frame(frame, 2);
      command_last = last_byte_edge;
      ring_idle(gap);
      frame[1] = 8'h00;
      send_frame(frame, 2);
      second_first = first_byte_edge;
      second_last = last_byte_edge;
      last_byte_edge = command_last;
      await_response(response, received, 1'b0);
      check(received && response.status == 8'h00 && response.data == 32'h5,
            $sformatf("read before a second frame %0d cycles later", gap));
      if (second_first < response.first_edge + 5) begin
        ignored_frames++;
        ring_idle(30);
        check(responses.size() == 0, $sformatf("frame at edge %0d answered, response ran from edge %0d",
                                               second_first, response.first_edge));
      end else begin
        taken_frames++;
        last_byte_edge = second_last;
        await_response(second, received, 1'b1);
        check(received && second.status == 8'h00 && second.data == ID_VALUE,
              $sformatf("frame at edge %0d not answered, response ran from edge %0d", second_first, response.first_edge));
      end
      responses.delete();
    end
    check(ignored_frames > 5 && taken_frames > 0, "second frames did not fall on both sides of the response");

    // A frame starting right after the last response byte is taken
    frame[0] = READ_CODE;
    frame[1] = 8'h00;
    send_frame(frame, 2);
    while (responses.size() == 0) begin
      @(negedge ring_clk);
    end
    void'(responses.pop_front());
    send_frame(frame, 2, 1'b1);
    await_response(response, received, 1'b1);
    check(received && response.data == ID_VALUE, "frame right after a response was not taken");
  endtask

  task automatic test_counters;
    traffic = 1'b1;
    repeat (20) begin
      expect_counter($urandom_range(0, 7));
    end
    traffic = 1'b0;
    ring_idle(4);
    for (int i = 0; i < 8; i++) begin
      expect_read(8'h10 + 8'(i), 8'h00, {16'd0, model_count[i]});
    end

    // Wrap at 65,535 on a two-bit counter
    begin
      logic [15:0] start;
      @(posedge clk);
      start = model_count[7];
      forcing = 1'b1;
      forced[7] = 2'd3;
      repeat (21900) @(posedge clk);
      forced[7] = 2'd0;
      @(posedge clk);
      forcing = 1'b0;
      @(posedge clk);
      check(model_count[7] == 16'(start + 17'd65700), "counter model did not wrap");
      expect_read(8'h17, 8'h00, {16'd0, model_count[7]});
    end
  endtask

  task automatic test_table;
    // Engine 2, entry 0x5A
    expect_write(8'h03, 32'h0000_025A, 8'h00, 32'h0000_025A);
    expect_write(8'h04, 32'hCAFE_0001, 8'h00, 32'hCAFE_0001);
    expect_write(8'h05, 32'h0000_0077, 8'h00, 32'h0000_0077);

    // Not drained: refused by the register file, no access
    engine_drained = 4'b1011;
    begin
      int writes_before;
      int pulses_before;
      writes_before = table_writes;
      pulses_before = cfg_pulses;
      expect_write(8'h06, 32'h0000_0001, 8'h01, 32'd0);
      expect_write(8'h06, 32'h0000_0002, 8'h01, 32'd0);
      check(table_writes == writes_before && cfg_pulses == pulses_before, "table access on an engine not drained");
      check(table_memory[2][8'h5A] == {32'd2, 24'h5A, 8'h5A}, "table changed while not drained");
      expect_read(8'h04, 8'h00, 32'hCAFE_0001);

      // Drained, but only values 1 and 2 start an access
      engine_drained = 4'b0100;
      expect_write(8'h06, 32'h0000_0000, 8'h01, 32'd0);
      expect_write(8'h06, 32'h0000_0003, 8'h01, 32'd0);
      expect_write(8'h06, 32'h0001_0001, 8'h01, 32'd0);
      check(cfg_pulses == pulses_before, "table access for a value other than 1 or 2");
    end

    // Write, then read back through the data registers
    expect_write(8'h06, 32'h0000_0001, 8'h00, 32'd0);
    check(table_memory[2][8'h5A] == 64'h0000_0077_CAFE_0001, "table write did not reach engine 2");
    expect_write(8'h04, 32'd0, 8'h00, 32'd0);
    expect_write(8'h05, 32'd0, 8'h00, 32'd0);
    engine_latency[2] = 9;
    expect_write(8'h06, 32'h0000_0002, 8'h00, 32'd0);
    expect_read(8'h04, 8'h00, 32'hCAFE_0001);
    expect_read(8'h05, 8'h00, 32'h0000_0077);

    // Another engine and entry
    engine_drained = 4'b1111;
    engine_latency[0] = 1;
    expect_write(8'h03, 32'h0000_00FF, 8'h00, 32'h0000_00FF);
    expect_write(8'h06, 32'h0000_0002, 8'h00, 32'd0);
    expect_read(8'h04, 8'h00, {24'hFF, 8'h5A});
    expect_read(8'h05, 8'h00, 32'd0);

    // The engine refuses: not ready, data registers unchanged
    engine_refuses[3] = 1'b1;
    expect_write(8'h03, 32'h0000_0310, 8'h00, 32'h0000_0310);
    expect_write(8'h06, 32'h0000_0002, 8'h01, 32'd0);
    expect_read(8'h04, 8'h00, {24'hFF, 8'h5A});
    expect_write(8'h06, 32'h0000_0001, 8'h01, 32'd0);
    check(table_memory[3][8'h10] == {32'd3, 24'h10, 8'h5A}, "refused write changed the table");
    engine_refuses[3] = 1'b0;
    engine_drained = 4'd0;
  endtask

  // Core reset alone, during a command and counter traffic
  task automatic test_core_reset(input int delay_ring_cycles);
    logic [7:0] frame [8];
    response_t response;
    bit received;

    expect_write(8'h01, 32'h0000_000C, 8'h00, 32'h0000_000C);
    traffic = 1'b1;
    frame[0] = READ_CODE;
    frame[1] = 8'h01;
    fork
      begin
        send_frame(frame, 2);
        await_response(response, received, 1'b0);
      end
      begin
        ring_idle(delay_ring_cycles);
        #($itor($urandom_range(0, 39000)) / 1000.0);
        rst_n = 1'b0;
      end
    join
    check(received && ((response.status == 8'h00 && response.data == 32'hC) ||
                       (response.status == 8'h01 && response.data == 32'd0)),
          $sformatf("command met by a core reset gave %0d %02h %08h", received, response.status, response.data));
    core_reset_outcome[response.status == 8'h00 ? 0 : 1]++;

    // Commands in reset: not ready, bad frames still bad
    ring_idle(2);
    check(!core_rst_n && engine_hold == 4'd0 && cfg_valid == 4'd0, "core outputs active in reset");
    expect_read(8'h00, 8'h01, 32'd0);
    expect_write(8'h01, 32'h0000_0003, 8'h01, 32'd0);
    frame[0] = 8'h44;
    expect_bad_frame(frame, 2);

    // Release; a count and a ring command in the first cycle after it
    @(posedge clk);
    traffic = 1'b0;
    forcing = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    frame[0] = READ_CODE;
    frame[1] = 8'h10;
    fork
      begin
        forced[0] = 2'd1;
        @(posedge clk);
        forced[0] = 2'd0;
        @(posedge clk);
        forcing = 1'b0;
        check(model_count[0] == 16'd1, "count in the first cycle after the core reset missed by the model");
      end
      send_frame(frame, 2, 1'b1);
    join
    await_response(response, received, 1'b1);
    check(received && ((response.status == 8'h00 && response.data == 32'd1) ||
                       (response.status == 8'h01 && response.data == 32'd0)),
          $sformatf("command right after the core reset gave %02h %08h", response.status, response.data));
    expect_read(8'h10, 8'h00, 32'd1);
    expect_read(8'h01, 8'h00, 32'd0);
    check(engine_hold == 4'd0, "CONTROL not cleared by the core reset");
    traffic = 1'b1;
    expect_counter(3);
    expect_counter(7);
    traffic = 1'b0;
  endtask

  // Ring reset alone, during counter traffic, at a point in a command
  task automatic test_ring_reset(input int delay_ring_cycles, input bit slow_table);
    logic [7:0] frame [8];
    response_t response;
    bit received;
    int pulses_before;
    logic [63:0] entry_before;

    if (slow_table) begin
      engine_drained = 4'b0010;
      engine_latency[1] = 80;
      expect_write(8'h03, 32'h0000_0120, 8'h00, 32'h0000_0120);
      expect_write(8'h04, 32'h0BAD_F00D, 8'h00, 32'h0BAD_F00D);
      frame[0] = WRITE_CODE;
      frame[1] = 8'h06;
      frame[2] = 8'h00;
      frame[3] = 8'h00;
      frame[4] = 8'h00;
      frame[5] = 8'h01;
    end else begin
      expect_write(8'h01, 32'h0000_0009, 8'h00, 32'h0000_0009);
      frame[0] = WRITE_CODE;
      frame[1] = 8'h01;
      frame[2] = 8'h00;
      frame[3] = 8'h00;
      frame[4] = 8'h00;
      frame[5] = 8'h06;
    end
    pulses_before = cfg_pulses;
    entry_before = table_memory[1][8'h20];
    traffic = 1'b1;
    fork
      send_frame(frame, 6);
      begin
        ring_idle(delay_ring_cycles);
        #($itor($urandom_range(0, 39000)) / 1000.0);
        ring_rst_n = 1'b0;
      end
    join
    ring_idle(1);
    ring_in_valid = 1'b0;
    ring_idle(5);
    check(!ring_out_valid, "ring_out_valid during the ring reset");
    responses.delete();
    check_ring_release();

    // A command that starts on the first edge after the release
    frame[0] = READ_CODE;
    frame[1] = slow_table ? 8'h04 : 8'h00;
    send_frame(frame, 2, 1'b1);
    after_ring_reset = 1'b1;
    await_response(response, received, 1'b1);
    after_ring_reset = 1'b0;
    check(received && response.status == 8'h00 && response.data == (slow_table ? 32'h0BAD_F00D : ID_VALUE),
          $sformatf("command right after the ring reset gave %0d %02h %08h", received, response.status, response.data));
    ring_idle(10);
    check(responses.size() == 0, "a dropped response arrived after the ring reset");
    if (slow_table) begin
      while (access_pending[1]) begin
        @(negedge clk);
      end
      if (cfg_pulses == pulses_before + 1) begin
        table_writes_finished++;
        check(table_memory[1][8'h20] == {32'd0, 32'h0BAD_F00D}, "table write met by a ring reset was not finished");
      end else begin
        check(cfg_pulses == pulses_before && table_memory[1][8'h20] == entry_before,
              "table changed by a frame that a ring reset cut off");
      end
      engine_latency[1] = 3;
      engine_drained = 4'd0;
    end else begin
      response_t control;
      read_register(8'h01, control);
      check(control.status == 8'h00 && (control.data == 32'h9 || control.data == 32'h6),
            $sformatf("CONTROL after a ring reset reads %08h", control.data));
    end
    expect_counter(1);
    expect_counter(3);
    traffic = 1'b0;
  endtask

  // Core resets while the ring waits for a response. Two commands after each
  // reset bring the get token back to a cell that was read once, where the
  // core's cleared phase would make the old word look new.
  task automatic test_core_reset_burst;
    logic [7:0] frame [8];
    response_t response;
    bit received;
    for (int i = 1; i <= 40; i++) begin
      expect_write(8'h03, 32'(i), 8'h00, 32'(i));
      expect_read(8'h03, 8'h00, 32'(i));
      frame[0] = READ_CODE;
      frame[1] = 8'h00;
      fork
        begin
          send_frame(frame, 2);
          await_response(response, received, 1'b0);
        end
        begin
          ring_idle(3 + i % 10);
          #($itor($urandom_range(0, 39000)) / 1000.0);
          rst_n = 1'b0;
        end
      join
      check(received && ((response.status == 8'h00 && response.data == ID_VALUE) ||
                         (response.status == 8'h01 && response.data == 32'd0)),
            $sformatf("read met by core reset %0d gave %02h %08h", i, response.status, response.data));
      ring_idle(5);
      @(negedge clk);
      rst_n = 1'b1;
      ring_idle(10);
    end
  endtask

  // Pulses far shorter than the minimum still clear both sides through the
  // handshake: the last command before the pulse must not be carried out again
  task automatic test_short_resets;
    for (int i = 0; i < 4; i++) begin
      #(2.0);
      rst_n = 1'b0;
      #(2.0);
      rst_n = 1'b1;
      ring_idle(12);
      expect_write(8'h01, 32'h0000_0009, 8'h00, 32'h0000_0009);
      rst_n = 1'b0;
      #(2.0);
      rst_n = 1'b1;
      ring_idle(12);
      expect_read(8'h01, 8'h00, 32'd0);
    end

    engine_drained = 4'b0001;
    expect_write(8'h03, 32'h0000_0033, 8'h00, 32'h0000_0033);
    for (int i = 0; i < 4; i++) begin
      int pulses_before;
      ring_rst_n = 1'b0;
      #(2.0);
      ring_rst_n = 1'b1;
      ring_idle(12);
      pulses_before = cfg_pulses;
      expect_write(8'h06, 32'h0000_0001, 8'h00, 32'd0);
      ring_rst_n = 1'b0;
      #(2.0);
      ring_rst_n = 1'b1;
      ring_idle(12);
      check(cfg_pulses == pulses_before + 1, "table command carried out again after a short ring reset");
      expect_read(8'h03, 8'h00, 32'h0000_0033);
    end
    engine_drained = 4'd0;
  endtask

  // Cases the reset tests must reach, seen inside the design

  always @(posedge clk) begin
    if (int'(dut.u_register_file.state) == 3 && (dut.u_register_file.response_lost || dut.u_register_file.ring_reset_seen)) begin
      dropped_responses++;
    end
  end

  always @(posedge ring_clk) begin
    if (dut.u_sender.load_local && (dut.u_sender.putting || dut.u_sender.waiting)) begin
      local_not_ready++;
    end
  end

  always @(posedge dut.core_side_clear) begin
    core_side_clears++;
  end

  always @(posedge dut.ring_side_clear) begin
    ring_side_clears++;
  end

  // Watchdog
  initial begin
    #(20000000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Ring reset points for the table test: in the frame, in the crossing, in the engine wait
  int slow_table_delay [6] = '{1, 5, 9, 11, 13, 16};

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ring_node_tb seed %0d", seed);

    test_resets_in_test_mode();
    #(100);
    check_ring_release();
    check_core_release();
    outputs_known = 1'b1;

    // The ring answers not ready until the crossing has opened, a few ring cycles
    // after the core reset ends
    ring_idle(8);
    check(responses.size() == 0 && !ring_out_valid, "response after reset without a command");

    $display("registers");
    test_registers();
    $display("ignored frames");
    test_ignored_frame();
    $display("counters");
    test_counters();
    $display("pattern table");
    test_table();
    $display("resets");

    for (int i = 0; i < 6; i++) begin
      test_core_reset(i * 3);
      test_ring_reset(i * 2, 1'b0);
      test_ring_reset(slow_table_delay[i], 1'b1);
    end
    check(table_writes_finished >= 2, "no ring reset met a table access in the core");
    test_core_reset_burst();
    $display("short resets");
    test_short_resets();

    ring_idle(10);
    check(responses.size() == 0, "unexpected response at the end");
    check(dropped_responses > 0 && local_not_ready > 0 && core_reset_outcome[0] > 0 && core_reset_outcome[1] > 0,
          "the reset tests missed a case");
    $display("resets: %0d core side clears, %0d ring side clears, %0d responses dropped, %0d not ready in flight",
             core_side_clears, ring_side_clears, dropped_responses, local_not_ready);
    $display("commands met by a core reset: %0d answered, %0d not ready", core_reset_outcome[0], core_reset_outcome[1]);
    for (int i = 0; i < 64; i++) begin
      if (read_latency_count[i] != 0) begin
        $display("read latency %0d ring cycles: %0d reads", i, read_latency_count[i]);
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (reset_latency_count[i] != 0) begin
        $display("first read after a ring reset, latency %0d ring cycles: %0d reads", i, reset_latency_count[i]);
      end
    end
    $display("response latency: %0d to %0d ring cycles, reads %0d to %0d",
             latency_min, latency_max, read_latency_min, read_latency_max);
    $display("ring: %0d passed, %0d failed", passes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

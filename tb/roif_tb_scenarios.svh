// Directed scenarios shared by the roif_top testbenches

  // Hits of one event, all on stream A in the order given, so that each
  // bank's list lands at addresses 0, 1, 2 and so on. Stream B only gives
  // its marker.
  task automatic push_event_a(int event_number, logic [31:0] hits [$], int gap_percent);
    traffic.push_hits(0, hits, gap_percent, 3);
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
  endtask

  // Road groups
  // Layer 0 holds one entry per group of four roads, coarse c covering roads
  // 4c to 4c + 3, so a single hit shows one group alone in a record. Entries
  // 24 to 26 reach past ROADS, 27 is an empty range and 28 a full range
  // behind a narrow window.
  localparam int GROUP_ENTRIES = 29;

  function automatic logic [63:0] road_group_entry(int coarse);
    int first;
    int last;
    int z_low;
    int z_high;
    z_low = 0;
    z_high = 4095;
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
    return table_entry(1, first, last, z_low, z_high, 25'(coarse));
  endfunction

  // Entries from coarse first on, with every engine held and drained
  task automatic write_road_groups(int first);
    for (int coarse = first; coarse < GROUP_ENTRIES; coarse++) begin
      table_write(4'hF, {3'd0, 5'(coarse)}, road_group_entry(coarse));
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, {3'd0, 5'd24}, road_group_entry(24));
    end
  endtask

  // One layer 0 hit per group entry, on bank c mod 8 and inside every window
  function automatic void add_road_group_hits(ref logic [31:0] bank_hits [8][$],
                                              ref int group_address [GROUP_ENTRIES],
                                              input int first);
    for (int coarse = first; coarse < GROUP_ENTRIES; coarse++) begin
      group_address[coarse] = bank_hits[coarse % 8].size();
      bank_hits[coarse % 8].push_back(hit_word(coarse % 8, 0, coarse, 2000,
                                               traffic.random.below(256)));
    end
  endfunction

  // One single-hit RoI per group, in road order. Back to back in one engine,
  // each RoI bins into a buffer just after that buffer's scoring pass has
  // started, so a claim made too early shows as a hit in the wrong record.
  function automatic void push_road_group_rois(int event_number,
                                               int group_address [GROUP_ENTRIES], int first,
                                               bit varied, bit end_event, inout int roi);
    for (int coarse = first; coarse < GROUP_ENTRIES; coarse++) begin
      int offset;
      bit last;
      offset = varied ? traffic.random_offset() : 0;
      last = end_event && coarse == GROUP_ENTRIES - 1;
      traffic.push_descriptor(descriptor(event_number, roi, last, coarse % 8,
                                         group_address[coarse], 1, offset, varied ? roi % 4 : 0),
                              0);
      roi++;
    end
  endfunction

  // Engine tags
  // Each engine's table gives one entry its own road, so a record tells
  // which engine made it
  localparam logic [7:0] TAG_ADDRESS = {3'd7, 5'd31};

  function automatic logic [63:0] tag_entry(int engine);
    return table_entry(1, 80 + 4 * engine, 80 + 4 * engine, 0, 4095, 25'(engine + 1));
  endfunction

  // With every engine held and drained
  task automatic write_engine_tags();
    for (int engine = 0; engine < 4; engine++) begin
      table_write(4'(1 << engine), TAG_ADDRESS, tag_entry(engine));
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, TAG_ADDRESS, tag_entry(engine));
    end
  endtask

  // One tag hit per bank after a few others, then single-hit RoIs 40 cycles
  // apart. They find every engine free, so each must go to the engine after
  // the one before, and every engine reads every bank in turn. The bench
  // model takes engine 0's tag entry, and each record is then wanted in any
  // of the four engines' versions.
  task automatic round_robin_rois(int event_number, int rois, inout int roi);
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    stored_event stored;
    roif_model engine_model [4];
    int tag_address [8];
    int first;
    int previous;
    traffic.model.set_table(TAG_ADDRESS, tag_entry(0));
    for (int engine = 0; engine < 4; engine++) begin
      engine_model[engine] = new();
      engine_model[engine].copy_table(traffic.model);
      engine_model[engine].set_table(TAG_ADDRESS, tag_entry(engine));
    end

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
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
    model_update();
    wait_sealed(8'(event_number));

    first = engine_seen.size();
    for (int i = 0; i < rois; i++) begin
      logic [47:0] next_roi;
      logic [31:0] tag_hits [$];
      wanted_t wanted;
      int bank;
      int queued;
      bank = (i + i / 4) % 8;
      next_roi = descriptor(event_number, roi++, i == rois - 1, bank, tag_address[bank], 1,
                            traffic.random.range(-8, 8), i % 4);
      tag_hits.delete();
      tag_hits.push_back(stored.words[bank][tag_address[bank]]);
      for (int engine = 0; engine < 4; engine++) begin
        wanted.record[engine] = engine_model[engine].make_record(next_roi, 4'd0, tag_hits);
      end
      wanted.choices = 4;
      queued = expected.size();
      traffic.push_descriptor(next_roi, (i == 0) ? 0 : 40);
      model_update();
      if (expected.size() != queued + 1) begin
        fail($sformatf("bench setup: tag RoI %0d gave %0d records in the model", i,
                       expected.size() - queued));
      end else begin
        expected[queued] = wanted;
      end
    end
    wait_records(20000);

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
    if (engine_seen.size() - first != rois) begin
      fail($sformatf("%0d of %0d tag records told their engine", engine_seen.size() - first,
                     rois));
    end
  endtask

  // Head distances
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

  // Eight events in a row from the given number, the last one ended by its
  // own last flag
  task automatic head_distances(int sealed, inout int roi);
    int older [8];
    int newer [8];
    older = '{128, 127, 112, 120, 1, 100, 128, 64};
    newer = '{129, 130, 132, 136, 144, 160, 192, 255};
    small_event(sealed);
    for (int step = 0; step < 8; step++) begin
      int next;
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
    roi++;
    model_update();
    wait_records(20000);
  endtask

  // Ring start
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
  task automatic commands_after_resets(bit core_first, int delay, real phase_ns, int reads);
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
    for (int i = 0; i < reads; i++) begin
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

  task automatic ring_start_rounds(int reads);
    for (int variant = 0; variant < 3; variant++) begin
      short_frame_after_ring_reset(variant);
    end
    for (int round = 0; round < 16; round++) begin
      commands_after_resets(round % 2, (round / 2) * 4, real'((round * 7) % 5) + 0.5, reads);
    end
  endtask

  // Ring resets alone
  // Ring resets with the core running, each followed by a read from one of
  // the first ten edges that take a command. The ring side keeps the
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

  task automatic ring_reset_open_rounds();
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

// Self-checking testbench of roif_top
`timescale 1ns / 1ps

module roif_tb;
  import roif_tb_pkg::*;

`include "roif_tb_harness.svh"
`include "roif_tb_scenarios.svh"

  // Run workload
  task automatic run_workload();
    localparam int ROIS = 128;
    bring_up();
    load_standard_table();
    traffic.push_alignment(8'h1F, 0, 0);
    traffic.push_full_event(8'h20, 64, 0);
    model_update();
    wait_sealed(8'h20);

    // Descriptor i reads bank i mod 8, so the RoIs in flight never share a bank
    for (int i = 0; i < ROIS; i++) begin
      traffic.push_descriptor(traffic.random_roi(8'h20, i, i == ROIS - 1, i % 8, 0, 64), 0);
    end
    model_update();
    wait_records(20000);
    if (records_since_reset == ROIS) begin
      $display("FIGURE roi_interval_cycles %0.2f",
               real'(last_record_cycle - first_record_cycle) / real'(ROIS - 1));
    end else begin
      fail($sformatf("workload gave %0d records of %0d, no figure", records_since_reset, ROIS));
    end
    expect_quiet(200);
    check_counters();
  endtask

  // Run fresh
  task automatic run_fresh();
    localparam int EVENTS = 10;
    int first_event;
    int roi_base;
    int junk_a;
    int junk_b;
    bring_up();
    load_standard_table();
    record_ready_percent = 70;

    // Event numbers wrap past 255
    first_event = 8'hFA;
    junk_a = random_below(4);
    junk_b = random_below(4);
    traffic.push_alignment(first_event - 1, junk_a, junk_b);
    roi_base = 0;
    for (int e = 0; e < EVENTS; e++) begin
      traffic.push_random_event(8'(first_event + e), 200, 12, e == 4, 25, 35, 30, roi_base);
      roi_base += 16;
    end
    model_update();
    wait_records(60000);
    if (records_since_reset > 1) begin
      $display("FIGURE fresh_interval_cycles %0.2f",
               real'(last_record_cycle - first_record_cycle) / real'(records_since_reset - 1));
    end
    expect_quiet(200);
    check_counters();
    expect_model("PROTOCOL_ERRORS", traffic.model.protocol_errors, 1);
  endtask

  // Run events

  task automatic run_events();
    int discarded_a46;
    int discarded_b49;
    int roi;
    bring_up();
    load_standard_table();
    record_ready_percent = 80;
    traffic.push_alignment(8'h3F, 3, 1);

    // 40: an event with no RoI here gets one empty descriptor
    traffic.push_some_hits(0, 4);
    traffic.push_some_hits(1, 3);
    traffic.push_marker(0, 8'h40, 0);
    traffic.push_marker(1, 8'h40, 2);
    traffic.push_descriptor(descriptor(8'h40, 1, 1, 0, 0, 0, 0, 0), 0);

    // 41: no hits at all
    traffic.push_marker(0, 8'h41, 0);
    traffic.push_marker(1, 8'h41, 0);
    traffic.push_descriptor(descriptor(8'h41, 2, 0, 0, 0, 5, 3, 1), 0);
    traffic.push_descriptor(descriptor(8'h41, 3, 1, 3, 0, 0, -3, 2), 0);

    // 42: the last flag never comes
    traffic.push_bank_hits(0, 1, 6, 0);
    traffic.push_bank_hits(1, 1, 6, 0);
    traffic.push_some_hits(0, 5);
    traffic.push_marker(0, 8'h42, 0);
    traffic.push_marker(1, 8'h42, 0);
    traffic.push_descriptor(descriptor(8'h42, 4, 0, 1, 0, 12, 7, 0), 0);
    traffic.push_descriptor(descriptor(8'h42, 5, 0, 1, 4, 4, -40, 0), 0);
    traffic.push_descriptor(descriptor(8'h42, 6, 0, 1, 6, 6, 0, 3), 0);

    // 43 ends 42. Ranges past the committed hits and past 255, written
    // slowly while its descriptors already wait at the head.
    traffic.push_bank_hits(0, 2, 5, 60);
    traffic.push_bank_hits(1, 2, 5, 60);
    traffic.push_bank_hits(0, 6, 128, 10);
    traffic.push_bank_hits(1, 6, 128, 10);
    traffic.push_marker(0, 8'h43, 4);
    traffic.push_marker(1, 8'h43, 9);
    traffic.push_descriptor(descriptor(8'h43, 7, 0, 2, 5, 10, 1, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 8, 0, 2, 12, 3, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 9, 0, 2, 10, 0, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 10, 0, 6, 250, 10, -7, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 11, 0, 6, 200, 100, 11, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 12, 0, 6, 0, 255, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 13, 0, 6, 255, 1, 0, 1), 0);
    traffic.push_descriptor(descriptor(8'h43, 14, 0, 3, 0, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h43, 15, 1, 2, 0, 10, -2, 0), 0);

    // 44: 260 hits for bank 5, so the last two of each stream are dropped,
    // and two stale descriptors among its own
    traffic.push_bank_hits(0, 5, 130, 0);
    traffic.push_bank_hits(1, 5, 130, 0);
    traffic.push_bank_hits(0, 1, 3, 0);
    traffic.push_bank_hits(1, 1, 2, 0);
    traffic.push_marker(0, 8'h44, 0);
    traffic.push_marker(1, 8'h44, 0);
    traffic.push_descriptor(descriptor(8'h44, 16, 0, 5, 250, 6, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h44, 17, 0, 5, 255, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h44, 18, 0, 5, 254, 5, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h44, 19, 0, 1, 0, 5, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h42, 20, 0, 1, 0, 3, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h40, 21, 1, 0, 0, 3, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h44, 22, 1, 5, 0, 64, 5, 0), 0);

    // 45 to 47: B loses marker 45, so 45 is dropped, A discards its hits of
    // 46, and 47 is the next stored event
    discarded_a46 = 4;
    traffic.push_some_hits(0, 5);
    traffic.push_some_hits(1, 3);
    traffic.push_marker(0, 8'h45, 0);
    traffic.push_some_hits(0, discarded_a46);
    traffic.push_some_hits(1, 4);
    traffic.push_marker(0, 8'h46, 0);
    traffic.push_marker(1, 8'h46, 0);
    traffic.push_bank_hits(0, 4, 6, 0);
    traffic.push_bank_hits(1, 4, 5, 0);
    traffic.push_marker(0, 8'h47, 0);
    traffic.push_marker(1, 8'h47, 0);
    traffic.push_descriptor(descriptor(8'h45, 23, 1, 0, 0, 2, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h46, 24, 1, 0, 0, 2, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h47, 25, 0, 4, 0, 11, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h47, 26, 1, 4, 3, 4, 9, 0), 0);

    // 48 to 50: A loses marker 48, B discards its hits of 49. The dropped
    // event still drops four hits of a full bank 0.
    discarded_b49 = 3;
    traffic.push_bank_hits(0, 1, 4, 0);
    traffic.push_bank_hits(0, 0, 130, 0);
    traffic.push_bank_hits(1, 2, 4, 0);
    traffic.push_bank_hits(1, 0, 130, 0);
    traffic.push_marker(1, 8'h48, 0);
    traffic.push_bank_hits(0, 3, 2, 0);
    traffic.push_some_hits(1, discarded_b49);
    traffic.push_marker(0, 8'h49, 0);
    traffic.push_marker(1, 8'h49, 0);
    traffic.push_bank_hits(0, 7, 4, 0);
    traffic.push_bank_hits(1, 7, 4, 0);
    traffic.push_marker(0, 8'h50, 0);
    traffic.push_marker(1, 8'h50, 0);
    traffic.push_descriptor(descriptor(8'h48, 27, 1, 0, 0, 2, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h50, 28, 1, 7, 0, 8, 0, 0), 0);

    // 51: B gives D2, 129 ahead of 51, so B is the older and realigns on 51;
    // 52 is stored
    traffic.push_some_hits(0, 3);
    traffic.push_some_hits(1, 3);
    traffic.push_marker(0, 8'h51, 0);
    traffic.push_marker(1, 8'hD2, 0);
    traffic.push_marker(1, 8'h51, 0);
    traffic.push_bank_hits(0, 3, 5, 0);
    traffic.push_bank_hits(1, 3, 5, 0);
    traffic.push_marker(0, 8'h52, 0);
    traffic.push_marker(1, 8'h52, 0);
    traffic.push_descriptor(descriptor(8'h52, 29, 1, 3, 0, 10, 0, 0), 0);

    // 53: B gives D3, 128 ahead of 53, so A is the older and realigns on D3;
    // D4 is stored
    traffic.push_some_hits(0, 2);
    traffic.push_some_hits(1, 2);
    traffic.push_marker(0, 8'h53, 0);
    traffic.push_marker(1, 8'hD3, 0);
    traffic.push_marker(0, 8'hD3, 0);
    traffic.push_bank_hits(0, 6, 3, 0);
    traffic.push_bank_hits(1, 6, 4, 0);
    traffic.push_marker(0, 8'hD4, 0);
    traffic.push_marker(1, 8'hD4, 0);
    model_update();

    // D4 counts as older than 52, so its descriptors may only reach the head
    // once 52 has been released, or they would be stale
    expect_model("records before D4", expected.size(), 29);
    wait_records(40000);
    traffic.push_descriptor(descriptor(8'hD4, 30, 0, 6, 0, 7, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'hD4, 31, 1, 6, 2, 3, 0, 0), 0);
    model_update();

    // The scenario as worked out by hand
    expect_model("records", expected.size(), 2);
    expect_model("EVENTS", traffic.model.events, 9);
    expect_model("PROTOCOL_ERRORS", traffic.model.protocol_errors, 1);
    expect_model("MARKER_MISMATCHES", traffic.model.marker_mismatches, 4);
    expect_model("STALE_DESCRIPTORS", traffic.model.stale_descriptors, 5);
    expect_model("DROPPED_HITS", traffic.model.dropped_hits, 8);
    expect_model("DISCARDED_WORDS", traffic.model.discarded_words,
                 4 + discarded_a46 + discarded_b49);

    wait_records(40000);
    expect_quiet(300);
    check_counters();

    // Head descriptors at distances of 1 to 255 from the sealed event
    roi = 32;
    head_distances(8'hD5, roi);
    expect_quiet(200);
    check_counters();
  endtask

  // Run numbering
  localparam int HIGH_GROUPS = 12;

  task automatic run_numbering();
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    logic [31:0] template_a [$];
    logic [31:0] template_b [$];
    logic [47:0] template_rois [$];
    stored_event stored;
    int variants;
    int per_variant;
    int base;
    logic [31:0] bank_hits [8][$];
    logic [31:0] group_hits [$];
    int group_address [GROUP_ENTRIES];
    int roi;
    bring_up();
    load_standard_table();
    record_ready_percent = 90;
    traffic.push_alignment(8'h7F, 2, 0);

    // The example of the interface: a2 at bank 3 address 0, b2 at address 1,
    // with B well ahead of A
    hits_a = '{hit_word(1, 0, 1, 2000, 1), hit_word(3, 2, 0, 1500, 2)};
    hits_b = '{hit_word(5, 6, 0, 1800, 3), hit_word(3, 1, 1, 2500, 4)};
    stored = number_hits(hits_a, hits_b);
    if (stored.words[3][0] !== hits_a[1] || stored.words[3][1] !== hits_b[1]) begin
      fail("bench model numbers the example of the interface wrongly");
    end
    traffic.push_word(0, hits_a[0], 12);
    traffic.push_word(0, hits_a[1], 3);
    traffic.push_word(1, hits_b[0], 0);
    traffic.push_word(1, hits_b[1], 0);
    traffic.push_marker(0, 8'h80, 0);
    traffic.push_marker(1, 8'h80, 0);
    traffic.push_descriptor(descriptor(8'h80, 0, 0, 3, 0, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h80, 1, 0, 3, 1, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h80, 2, 0, 1, 0, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h80, 3, 0, 5, 0, 1, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h80, 4, 1, 3, 0, 2, 0, 0), 0);

    // One set of stream contents, A shorter than B, both writing banks 2 and
    // 4. The z values sit near the window ends.
    for (int i = 0; i < 36; i++) begin
      int bank;
      int layer;
      int coarse;
      int z;
      logic [63:0] entry;
      if (i < 14) begin
        bank = (i % 5 == 4) ? 7 : ((i % 2) ? 2 : 4);
      end else begin
        bank = (i % 3) ? 2 : 4;
      end
      layer = random_below(8);
      coarse = traffic.random_coarse(layer);
      entry = roif_traffic::standard_entry(layer, coarse);
      z = random_chance(50) ? int'(entry[23:12]) : int'(entry[11:0]);
      z = z + random_range(-200, 200);
      z = (z < 0) ? 0 : ((z > 4095) ? 4095 : z);
      if (i < 14) begin
        template_a.push_back(hit_word(bank, layer, coarse, z, random_below(256)));
      end else begin
        template_b.push_back(hit_word(bank, layer, coarse, z, random_below(256)));
      end
    end
    stored = number_hits(template_a, template_b);

    // One descriptor per hit of banks 2 and 4, its offset putting the hit
    // just inside or just outside the nearer window end
    for (int bank = 2; bank <= 4; bank += 2) begin
      for (int address = 0; address < stored.count[bank]; address++) begin
        logic [31:0] hit;
        logic [63:0] entry;
        int z;
        int z_low;
        int z_high;
        int target;
        int offset;
        hit = stored.words[bank][address];
        entry = roif_traffic::standard_entry(hit[27:25], hit[20]);
        z = int'(hit[19:8]);
        z_low = int'(entry[23:12]);
        z_high = int'(entry[11:0]);
        if (z - z_low < z_high - z) begin
          target = (address % 2) ? z_low - 1 : z_low;
        end else begin
          target = (address % 2) ? z_high + 1 : z_high;
        end
        offset = target - z;
        if (offset < -512 || offset > 511) begin
          offset = random_range(-20, 20);
        end
        template_rois.push_back(descriptor(0, template_rois.size(), 0, bank, address, 1,
                                           offset, address % 4));
      end
    end
    template_rois.push_back(descriptor(0, template_rois.size(), 0, 2, 0, stored.count[2], 13, 0));
    template_rois.push_back(descriptor(0, template_rois.size(), 0, 4, 3, 10, -13, 0));
    template_rois.push_back(descriptor(0, template_rois.size(), 1, 7, 0, stored.count[7], 0, 0));
    per_variant = template_rois.size();

    // The same contents with no gaps, gaps on A, gaps on B, gaps on both
    variants = 4;
    for (int v = 0; v < variants; v++) begin
      int gap_a;
      int gap_b;
      gap_a = (v == 1 || v == 3) ? 60 : 0;
      gap_b = (v == 2 || v == 3) ? 60 : 0;
      traffic.push_hits(0, template_a, gap_a, 9);
      traffic.push_hits(1, template_b, gap_b, 9);
      traffic.push_marker(0, 8'h81 + v, gap_a / 10);
      traffic.push_marker(1, 8'h81 + v, gap_b / 10);
      foreach (template_rois[i]) begin
        logic [47:0] roi;
        roi = template_rois[i];
        roi[47:40] = 8'h81 + v;
        traffic.push_descriptor(roi, 0);
      end
    end
    model_update();
    wait_records(40000);
    expect_quiet(200);

    // Records of the four timings must agree in everything but the event number
    base = received.size() - variants * per_variant;
    if (base < 0) begin
      fail("numbering: too few records to compare the timings");
    end else begin
      for (int v = 1; v < variants; v++) begin
        for (int i = 0; i < per_variant; i++) begin
          logic [127:0] first;
          logic [127:0] other;
          first = received[base + i];
          other = received[base + v * per_variant + i];
          if (first[119:0] !== other[119:0]) begin
            fail($sformatf("numbering: record %0d of timing %0d differs from timing 0\n  %s\n  %s",
                           i, v, describe_record(other), describe_record(first)));
          end
        end
      end
    end
    check_counters();

    // Each road group from road 48 up alone in a record, from every engine
    // in turn, then from all of them. This part and the next take ROADS as
    // 96. The standard table already reaches the roads below 48.
    hold_all();
    write_road_groups(HIGH_GROUPS);
    write_engine_tags();
    only_engines(4'hF);
    add_road_group_hits(bank_hits, group_address, HIGH_GROUPS);
    for (int bank = 0; bank < 8; bank++) begin
      foreach (bank_hits[bank][i]) begin
        group_hits.push_back(bank_hits[bank][i]);
      end
    end
    push_event_a(8'h85, group_hits, 20);
    model_update();
    wait_sealed(8'h85);
    roi = 0;
    for (int engine = 0; engine < 4; engine++) begin
      only_engines(4'(1 << engine));
      push_road_group_rois(8'h85, group_address, HIGH_GROUPS, 1, 0, roi);
      model_update();
      wait_records(30000);
    end
    only_engines(4'hF);
    push_road_group_rois(8'h85, group_address, HIGH_GROUPS, 0, 1, roi);
    model_update();
    wait_records(30000);

    // Engine assignment in turn
    round_robin_rois(8'h86, 48, roi);
    expect_quiet(200);
    check_counters();
  endtask

  // Run stall
  task automatic run_stall();
    localparam int ROIS = 300;
    localparam int STALL = 3000;
    localparam int BEAT_HOLD = 300;
    longint stall_end;
    longint beat0_cycle;
    longint reads_cycles;
    int clipped_before;
    int accepted;
    bring_up();
    load_standard_table();
    traffic.push_alignment(8'h0F, 0, 0);
    traffic.push_full_event(8'h10, 64, 0);
    model_update();
    wait_sealed(8'h10);

    record_stall = 1;
    for (int i = 0; i < ROIS; i++) begin
      int bank;
      int start;
      bank = random_below(8);
      start = random_below(62);
      traffic.push_descriptor(traffic.random_roi(8'h10, i, i == ROIS - 1, bank, start,
                                                 random_range(1, 4)), 0);
    end
    model_update();
    core_wait(STALL);
    stall_end = core_cycle;

    // 128 records in the merge buffer and 68 descriptors waiting in the queue
    // and its registers, with one more record at most in the output stage
    accepted = traffic.source_roi.accepted - roi_accepted_base;
    if (accepted < 196 || accepted > 197) begin
      fail($sformatf("stall: %0d descriptors taken during the stall, wanted 196 or 197",
                     accepted));
    end
    if (last_roi_accept_cycle > stall_end - 1000) begin
      fail($sformatf("stall: a descriptor was taken %0d cycles before the stall ended",
                     stall_end - last_roi_accept_cycle));
    end
    if (roi_blocked_samples == 0) begin
      fail("stall: roi_in_ready never fell");
    end
    if (rec_out_valid !== 1'b1) begin
      fail("stall: no record waiting on rec_out at the end of the stall");
    end
    if (records_since_reset != 0) begin
      fail("stall: records went out while rec_out_ready was low");
    end
    $display("stall: %0d descriptors taken, roi_in_ready low for %0d cycles", accepted,
             roi_blocked_samples);

    record_stall = 0;
    record_ready_percent = 50;
    wait_records(20000);
    expect_quiet(200);
    check_counters();

    // Clipped record held between beats
    // Event 11 has 8 hits in every bank. Of its five records, 1 and 3 run
    // past the committed hits and 4 starts past them, so three are clipped.
    // The records go out a beat at a time, and each read starts after the
    // last beat taken, so the counts it must return are known exactly.
    record_stall = 1;
    record_ready_percent = 100;
    clipped_before = clipped_since_reset;
    traffic.push_full_event(8'h11, 8, 0);
    traffic.push_descriptor(descriptor(8'h11, 0, 0, 0, 0, 4, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h11, 1, 0, 1, 6, 4, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h11, 2, 0, 2, 0, 8, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h11, 3, 0, 3, 5, 10, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h11, 4, 1, 4, 9, 3, 0, 0), 0);
    model_update();
    wait_record_valid(5000);
    pass_beats(2, 100);
    wait_record_valid(100);
    if (rec_out_data[12 + STATUS_CLIPPED] !== 1'b1) begin
      fail($sformatf("stall: beat 0 %016h waiting on rec_out is not clipped", rec_out_data));
    end

    core_wait(BEAT_HOLD);
    check_record_counters($sformatf("with beat 0 of a clipped record held back %0d cycles",
                                    BEAT_HOLD));
    pass_beats(1, 100);
    beat0_cycle = core_cycle;
    check_record_counters("with beat 1 of a clipped record held back");
    reads_cycles = core_cycle - beat0_cycle;
    while (core_cycle < beat0_cycle + BEAT_HOLD) begin
      core_wait(1);
    end
    check_record_counters($sformatf("with beat 1 of a clipped record held back %0d cycles",
                                    core_cycle - beat0_cycle));
    if (rec_out_valid !== 1'b1) begin
      fail("stall: beat 1 of the clipped record no longer waits on rec_out");
    end
    if (core_cycle - beat0_cycle <= 200 || core_cycle - beat0_cycle <= reads_cycles) begin
      fail($sformatf("stall: beat 1 held back only %0d cycles, two reads took %0d",
                     core_cycle - beat0_cycle, reads_cycles));
    end
    $display("stall: beat 1 of a clipped record held back %0d cycles, two reads took %0d",
             core_cycle - beat0_cycle, reads_cycles);
    pass_beats(1, 100);
    check_record_counters("once beat 1 of the clipped record is taken");

    record_stall = 0;
    wait_records(20000);
    expect_quiet(200);
    check_counters();
    expect_model("clipped records of event 11", clipped_since_reset - clipped_before, 3);
  endtask

  // Run ring
  task automatic check_register_defaults(string when);
    expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, {"ID ", when});
    expect_read(REG_CONTROL, RESPONSE_DONE, 32'h0, {"CONTROL ", when});
    expect_read(REG_STATUS, RESPONSE_DONE, 32'h0, {"STATUS ", when});
    expect_read(REG_TABLE_ADDRESS, RESPONSE_DONE, 32'h0, {"TABLE_ADDRESS ", when});
    expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h0, {"TABLE_DATA_LOW ", when});
    expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h0, {"TABLE_DATA_HIGH ", when});
    expect_read(REG_TABLE_COMMAND, RESPONSE_DONE, 32'h0, {"TABLE_COMMAND ", when});
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(REG_EVENTS + i), RESPONSE_DONE, 32'h0,
                  $sformatf("counter %02h %s", REG_EVENTS + i, when));
    end
    data_low_written = '0;
    data_high_written = '0;
  endtask

  task automatic run_ring();
    longint release_ring_cycle;
    logic [31:0] value;
    logic [63:0] spare_entry;
    logic [63:0] bogus;
    logic [63:0] changed;
    logic [7:0] busy_address;
    int seen;
    bring_up();

    // Every register after reset
    check_register_defaults("after reset");

    // Writes answer with the value after the write, unused bits read 0
    expect_write(REG_CONTROL, 32'hFFFF_FFF5, RESPONSE_DONE, 32'h5, "CONTROL write");
    expect_read(REG_CONTROL, RESPONSE_DONE, 32'h5, "CONTROL read back");
    expect_write(REG_TABLE_ADDRESS, 32'hFFFF_FD5A, RESPONSE_DONE, 32'h15A, "TABLE_ADDRESS write");
    expect_read(REG_TABLE_ADDRESS, RESPONSE_DONE, 32'h15A, "TABLE_ADDRESS read back");
    expect_write(REG_TABLE_DATA_LOW, 32'h1234_5678, RESPONSE_DONE, 32'h1234_5678,
                 "TABLE_DATA_LOW write");
    expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h1234_5678, "TABLE_DATA_LOW read back");
    expect_write(REG_TABLE_DATA_HIGH, 32'h9ABC_DEF0, RESPONSE_DONE, 32'h9ABC_DEF0,
                 "TABLE_DATA_HIGH write");
    expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h9ABC_DEF0, "TABLE_DATA_HIGH read back");

    // Bad commands, addresses and lengths change nothing
    expect_frame('{8'h30, 8'h00}, RESPONSE_BAD, 0, "unknown command 30");
    expect_frame('{8'h00, 8'h01}, RESPONSE_BAD, 0, "unknown command 00");
    expect_frame('{8'h11, 8'h00}, RESPONSE_BAD, 0, "unknown command 11");
    expect_frame('{COMMAND_READ, 8'h07}, RESPONSE_BAD, 0, "read of address 07");
    expect_frame('{COMMAND_READ, 8'h0F}, RESPONSE_BAD, 0, "read of address 0F");
    expect_frame('{COMMAND_READ, 8'h19}, RESPONSE_BAD, 0, "read of address 19");
    expect_frame('{COMMAND_READ, 8'hFF}, RESPONSE_BAD, 0, "read of address FF");
    expect_frame('{COMMAND_WRITE, REG_ID, 8'h00, 8'h00, 8'h00, 8'h01}, RESPONSE_BAD, 0,
                 "write to ID");
    expect_frame('{COMMAND_WRITE, REG_STATUS, 8'h00, 8'h00, 8'h00, 8'h3F}, RESPONSE_BAD, 0,
                 "write to STATUS");
    expect_frame('{COMMAND_WRITE, REG_EVENTS, 8'h00, 8'h00, 8'h00, 8'h07}, RESPONSE_BAD, 0,
                 "write to EVENTS");
    expect_frame('{COMMAND_WRITE, REG_DISCARDED_WORDS, 8'h00, 8'h00, 8'h10, 8'h00},
                 RESPONSE_BAD, 0, "write to DISCARDED_WORDS");
    expect_frame('{COMMAND_WRITE, 8'h08, 8'h00, 8'h00, 8'h00, 8'h01}, RESPONSE_BAD, 0,
                 "write to address 08");
    expect_frame('{COMMAND_READ}, RESPONSE_BAD, 0, "read frame of one byte");
    expect_frame('{COMMAND_READ, REG_CONTROL, 8'h00}, RESPONSE_BAD, 0,
                 "read frame of three bytes");
    expect_frame('{COMMAND_WRITE}, RESPONSE_BAD, 0, "write frame of one byte");
    expect_frame('{COMMAND_WRITE, REG_CONTROL, 8'h00, 8'h00, 8'h0A}, RESPONSE_BAD, 0,
                 "write frame of five bytes");
    expect_frame('{COMMAND_WRITE, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h0A, 8'h00}, RESPONSE_BAD,
                 0, "write frame of seven bytes");
    expect_read(REG_CONTROL, RESPONSE_DONE, 32'h5, "CONTROL after bad frames");
    expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, "ID after bad frames");
    expect_read(REG_STATUS, RESPONSE_DONE, 32'h5, "STATUS with engines 0 and 2 held");
    expect_read(REG_EVENTS, RESPONSE_DONE, 32'h0, "EVENTS after bad frames");
    expect_read(REG_DISCARDED_WORDS, RESPONSE_DONE, 32'h0, "DISCARDED_WORDS after bad frames");

    // A frame that starts while a response is pending is ignored
    ring_commands++;
    response_done = 0;
    response_expected = 1;
    ring_send('{COMMAND_READ, REG_ID});
    ring_send('{COMMAND_WRITE, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h0A});
    for (int i = 0; i < 40 && !response_done; i++) begin
      @(ring_sample);
      #0.1;
    end
    bench_log::check_response("read of ID with a second frame behind it", response_bytes[0],
                              response_word(), RESPONSE_DONE, ID_VALUE);
    repeat (40) begin
      @(posedge ring_clk);
    end
    expect_read(REG_CONTROL, RESPONSE_DONE, 32'h5, "CONTROL after a frame sent during a response");

    // Engine 1 is not held, so its table is refused and the data registers stay
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_NOT_READY, 0, "table write, engine not held");
    expect_write(REG_TABLE_COMMAND, 32'd2, RESPONSE_NOT_READY, 0, "table read, engine not held");
    expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h1234_5678, "TABLE_DATA_LOW after refusal");
    expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h9ABC_DEF0,
                "TABLE_DATA_HIGH after refusal");

    // Engines 0 and 2 are held: a write and read back through engine 0
    wait_drained(4'h5);
    expect_write(REG_TABLE_ADDRESS, 32'h05A, RESPONSE_DONE, 32'h05A, "TABLE_ADDRESS engine 0");
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_DONE, 0, "table write, engine 0 drained");
    expect_write(REG_TABLE_DATA_LOW, 32'h0, RESPONSE_DONE, 32'h0, "TABLE_DATA_LOW clear");
    expect_write(REG_TABLE_DATA_HIGH, 32'h0, RESPONSE_DONE, 32'h0, "TABLE_DATA_HIGH clear");

    // Other command values are refused and neither read nor write the entry
    expect_write(REG_TABLE_COMMAND, 32'd0, RESPONSE_NOT_READY, 0, "table command 0");
    expect_write(REG_TABLE_COMMAND, 32'd3, RESPONSE_NOT_READY, 0, "table command 3");
    expect_write(REG_TABLE_COMMAND, 32'h101, RESPONSE_NOT_READY, 0, "table command 101");
    expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h0, "TABLE_DATA_LOW after command 3");
    expect_write(REG_TABLE_COMMAND, 32'd2, RESPONSE_DONE, 0, "table read, engine 0 drained");
    expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h1234_5678, "TABLE_DATA_LOW read back");
    expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h9ABC_DEF0, "TABLE_DATA_HIGH read back");
    data_low_written = 32'h1234_5678;
    data_high_written = 32'h9ABC_DEF0;

    // The standard table, read back from every engine in turn
    load_standard_table(0);
    for (int index = 0; index < 16; index++) begin
      if (roif_traffic::standard_used(index / 2, index % 2)) begin
        table_read_back(index % 4, {3'(index / 2), 5'(index % 2)},
                        roif_traffic::standard_entry(index / 2, index % 2));
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, 8'h21, roif_traffic::standard_entry(1, 1));
    end
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");

    // Long RoIs keep the engines busy while the ring works. The last
    // descriptor is held back so that the event stays sealed.
    record_ready_percent = 80;
    traffic.push_alignment(8'h2F, 0, 0);
    traffic.push_full_event(8'h30, 128, 0);
    for (int i = 0; i < 39; i++) begin
      int start;
      start = random_below(8);
      traffic.push_descriptor(traffic.random_roi(8'h30, i, 0, i % 8, start, 120), 0);
    end
    model_update();
    wait_sealed(8'h30);

    // A busy engine refuses table access and its table stays as it was
    busy_address = {3'd2, 5'd0};
    bogus = table_entry(1, 40, 47, 0, 4095, '1);
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'd2, busy_address}, RESPONSE_DONE,
                 {22'd0, 2'd2, busy_address}, "TABLE_ADDRESS engine 2");
    expect_write(REG_TABLE_DATA_LOW, bogus[31:0], RESPONSE_DONE, bogus[31:0], "TABLE_DATA_LOW");
    expect_write(REG_TABLE_DATA_HIGH, bogus[63:32], RESPONSE_DONE, bogus[63:32],
                 "TABLE_DATA_HIGH");
    data_low_written = bogus[31:0];
    data_high_written = bogus[63:32];
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_NOT_READY, 0, "table write, engine 2 busy");
    expect_write(REG_TABLE_COMMAND, 32'd2, RESPONSE_NOT_READY, 0, "table read, engine 2 busy");

    // Hold engines 0 and 1 mid-traffic, wait for them to drain, then change
    // and restore an entry of engine 0 while engines 2 and 3 go on
    expect_write(REG_CONTROL, 32'h3, RESPONSE_DONE, 32'h3, "CONTROL hold 0 and 1");
    wait_drained(4'h3);
    read_status(value);
    if (value[4] !== 1'b1 || value[15:8] !== 8'h30 || value[5] !== 1'b1) begin
      fail($sformatf("STATUS %08h while event 30 is sealed, wanted sealed, aligned, event 30",
                     value));
    end
    spare_entry = roif_traffic::standard_entry(2, 0);
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'd0, busy_address}, RESPONSE_DONE,
                 {22'd0, 2'd0, busy_address}, "TABLE_ADDRESS engine 0");
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_DONE, 0, "table write, engine 0 drained");
    table_read_back(0, busy_address, bogus);
    expect_write(REG_TABLE_ADDRESS, {22'd0, 2'd0, busy_address}, RESPONSE_DONE,
                 {22'd0, 2'd0, busy_address}, "TABLE_ADDRESS engine 0");
    expect_write(REG_TABLE_DATA_LOW, spare_entry[31:0], RESPONSE_DONE, spare_entry[31:0],
                 "TABLE_DATA_LOW");
    expect_write(REG_TABLE_DATA_HIGH, spare_entry[63:32], RESPONSE_DONE, spare_entry[63:32],
                 "TABLE_DATA_HIGH");
    expect_write(REG_TABLE_COMMAND, 32'd1, RESPONSE_DONE, 0, "table restore, engine 0");
    table_read_back(0, busy_address, spare_entry);
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");
    traffic.push_descriptor(descriptor(8'h30, 39, 1, 7, 0, 64, 0, 0), 0);
    model_update();
    wait_records(40000);
    expect_quiet(100);
    check_counters();

    // With every engine held the head waits. A table change made then is
    // seen by every RoI dispatched afterwards.
    expect_write(REG_CONTROL, 32'hF, RESPONSE_DONE, 32'hF, "CONTROL hold all");
    wait_drained(4'hF);
    table_read_back(2, busy_address, spare_entry);
    changed = table_entry(1, 10, 14, 500, 3500, 25'h155_5555);
    table_write_all({3'd4, 5'd0}, changed);
    // A stale descriptor and one with nothing to read need no engine, so
    // their records go out while every engine is held
    traffic.push_full_event(8'h31, 8, 0);
    traffic.push_descriptor(descriptor(8'h30, 62, 0, 1, 0, 8, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h31, 63, 0, 2, 0, 0, 0, 0), 0);
    for (int i = 0; i < 12; i++) begin
      traffic.push_descriptor(descriptor(8'h31, 64 + i, i == 11, i % 8, 0, 8, random_offset(),
                                         0), 0);
    end
    model_update();
    seen = records_total;
    wait_sealed(8'h31);
    core_wait(300);
    if (records_total != seen + 2 || rec_out_valid !== 1'b0) begin
      fail($sformatf("%0d records went out while every engine was held, wanted 2",
                     records_total - seen));
    end
    read_status(value);
    if (value[3:0] !== 4'hF) begin
      fail($sformatf("STATUS %08h with every engine held and idle", value));
    end
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");
    wait_records(20000);
    expect_quiet(100);
    check_counters();

    // A core reset clears the registers and keeps the tables. The ring may
    // answer not ready for eight ring cycles after the release.
    start_core_reset();
    core_wait(10);
    end_core_reset();
    release_ring_cycle = ring_cycle;
    while (ring_cycle < release_ring_cycle + 8) begin
      @(posedge ring_clk);
    end
    first_transfer_watch = 0;
    check_register_defaults("after core reset");
    traffic.push_alignment(8'h3F, 1, 1);
    traffic.push_full_event(8'h40, 4, 20);
    for (int i = 0; i < 8; i++) begin
      traffic.push_descriptor(descriptor(8'h40, i, i == 7, i, 0, 4, random_offset(), 0), 0);
    end
    model_update();
    wait_records(20000);
    expect_quiet(100);
    check_counters();
  endtask

  // Run core_reset

  // A descriptor waits on roi_in through the reset, so that the first cycle
  // after it can be checked
  task automatic core_reset_with_ring_checks(logic [47:0] waiting_roi);
    start_core_reset();
    if (traffic.source_roi.waiting() == 0) begin
      traffic.push_descriptor(waiting_roi, 0);
    end
    core_wait(2);
    expect_read(REG_ID, RESPONSE_NOT_READY, 0, "ID read during core reset");
    expect_write(REG_CONTROL, 32'hF, RESPONSE_NOT_READY, 0, "CONTROL write during core reset");
    end_core_reset();
  endtask

  task automatic run_core_reset();
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    logic [31:0] saved_a [$];
    logic [31:0] saved_b [$];
    stored_event stored;
    int base_a;
    int base_b;
    int waited;
    bit ahead;
    longint release_ring_cycle;
    bring_up();
    load_standard_table();
    traffic.push_alignment(8'h5F, 0, 0);

    // Reset 1 while the engines bin long RoIs and records trickle out
    record_ready_percent = 30;
    traffic.push_full_event(8'h60, 64, 0);
    for (int i = 0; i < 24; i++) begin
      traffic.push_descriptor(descriptor(8'h60, i, i == 23, i % 8, 0, 64, random_offset(), 0), 0);
    end
    traffic.push_full_event(8'h61, 16, 0);
    for (int i = 0; i < 6; i++) begin
      traffic.push_descriptor(descriptor(8'h61, 24 + i, i == 5, i, 0, 16, 0, 0), 0);
    end
    model_update();
    waited = 0;
    while (records_since_reset < 3 && waited < 20000) begin
      core_wait(1);
      waited++;
    end
    if (records_since_reset < 3) begin
      fail("core_reset: no records before the first reset");
    end
    core_wait(20);
    core_reset_with_ring_checks(descriptor(8'h60, 200, 0, 0, 0, 5, 0, 0));

    // The streams still hold event 61, which the writer discards while it
    // aligns on marker 61, so 62 is the first event stored. Small RoIs right
    // after the reset show any histogram bit left over.
    for (int i = 0; i < 8; i++) begin
      hits_a.push_back(traffic.random_hit(i));
      hits_b.push_back(traffic.random_hit(i));
    end
    repeat (24) begin
      hits_a.push_back(traffic.random_hit(random_below(8)));
      hits_b.push_back(traffic.random_hit(random_below(8)));
    end
    stored = number_hits(hits_a, hits_b);
    traffic.push_hits(0, hits_a, 0, 1);
    traffic.push_hits(1, hits_b, 0, 1);
    traffic.push_marker(0, 8'h62, 0);
    traffic.push_marker(1, 8'h62, 0);
    traffic.push_descriptor(descriptor(8'h61, 201, 1, 1, 0, 4, 0, 0), 0);
    traffic.push_small_rois(8'h62, 8, 202, stored);
    for (int i = 0; i < 16; i++) begin
      traffic.push_descriptor(descriptor(8'h62, 210 + i, i == 15, i % 8, 0, stored.count[i % 8],
                                         random_offset(), 0), 0);
    end

    // Event 63 has 5 hits on A and 60 on B, so A gives its marker early and
    // waits one event ahead while B is still sending
    base_a = traffic.source_a.history.size();
    base_b = traffic.source_b.history.size();
    for (int e = 8'h63; e <= 8'h66; e++) begin
      hits_a.delete();
      hits_b.delete();
      repeat ((e == 8'h63) ? 5 : 40) begin
        hits_a.push_back(traffic.random_hit(random_below(8)));
      end
      repeat ((e == 8'h63) ? 60 : 40) begin
        hits_b.push_back(traffic.random_hit(random_below(8)));
      end
      if (e == 8'h65) begin
        saved_a = hits_a;
        saved_b = hits_b;
      end
      traffic.push_hits(0, hits_a, 0, 1);
      traffic.push_hits(1, hits_b, (e == 8'h63) ? 70 : 0, 8);
      traffic.push_marker(0, e, 0);
      traffic.push_marker(1, e, 0);
    end
    for (int i = 0; i < 6; i++) begin
      traffic.push_descriptor(descriptor(8'h63, 300 + i, i == 5, i, 0, 6, 0, 0), 0);
    end
    model_update();
    check_first_transfers(1, 1, 1);

    // Reset 2 once A has given marker 63 and B is in the middle of its hits
    record_ready_percent = 15;
    waited = 0;
    ahead = 0;
    while (!ahead && waited < 20000) begin
      core_wait(1);
      waited++;
      ahead = traffic.source_a.accepted > base_a + 5 && traffic.source_b.accepted > base_b + 10 &&
              traffic.source_b.accepted < base_b + 50;
    end
    if (!ahead) begin
      fail($sformatf("core_reset: stream A never got one event ahead (A %0d, B %0d words of 63)",
                     traffic.source_a.accepted - base_a, traffic.source_b.accepted - base_b));
    end
    if (expected.size() == 0) begin
      fail("core_reset: no record was on its way at the second reset");
    end
    core_reset_with_ring_checks(descriptor(8'h63, 400, 0, 2, 0, 5, 0, 0));

    // A discards its hits of 64 and B the rest of 63 and all of 64, so both
    // align on marker 64 and 65 is the first event stored
    stored = number_hits(saved_a, saved_b);
    traffic.push_descriptor(descriptor(8'h64, 401, 1, 3, 0, 5, 0, 0), 0);
    traffic.push_small_rois(8'h65, 8, 402, stored);
    traffic.push_descriptor(descriptor(8'h65, 410, 1, 5, 0, stored.count[5], 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h66, 411, 0, 6, 0, 30, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h66, 412, 1, 0, 2, 9, 0, 0), 0);
    model_update();
    check_first_transfers(1, 1, 1);
    record_ready_percent = 70;
    wait_records(30000);
    expect_quiet(100);
    check_counters();

    // Reset 3 clears CLIPPED_RECORDS
    // Event 67 has 4 hits in every bank, and two of its three records are
    // clipped, so the counter holds at least two before the reset.
    traffic.push_full_event(8'h67, 4, 0);
    traffic.push_descriptor(descriptor(8'h67, 8'hA0, 0, 0, 2, 6, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h67, 8'hA1, 0, 1, 0, 4, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h67, 8'hA2, 1, 2, 3, 2, 0, 0), 0);
    model_update();
    wait_records(20000);
    expect_quiet(100);
    check_counters();
    if (clipped_since_reset < 2) begin
      fail($sformatf("core_reset: %0d clipped records before reset 3, wanted 2 or more",
                     clipped_since_reset));
    end
    start_core_reset();
    core_wait(10);
    end_core_reset();
    release_ring_cycle = ring_cycle;
    while (ring_cycle < release_ring_cycle + 8) begin
      @(posedge ring_clk);
    end
    first_transfer_watch = 0;
    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, 32'h0, "CLIPPED_RECORDS after reset 3");
    check_counters();
  endtask

  // Run ring_reset
  task automatic ring_command_after_reset(string what);
    // The first byte is sampled on the first ring edge after the release
    while (ring_cycle < ring_release_cycle + 2) begin
      @(posedge ring_clk);
    end
    ring_commands++;
    response_done = 0;
    response_expected = 1;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = COMMAND_READ;
    @(posedge ring_clk);
    #1;
    ring_in_data = REG_ID;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    for (int i = 0; i < 40 && !response_done; i++) begin
      @(ring_sample);
      #0.1;
    end
    if (!response_done) begin
      fail({what, ": no response to a command in the first ring cycle after the reset"});
      response_expected = 0;
    end else begin
      bench_log::check_response(what, response_bytes[0], response_word(), RESPONSE_DONE,
                                ID_VALUE);
    end
  endtask

  task automatic run_ring_reset();
    int first_byte_cycle;
    bring_up();
    load_standard_table();
    record_ready_percent = 60;
    traffic.push_alignment(8'h0F, 0, 0);
    for (int e = 0; e < 8; e++) begin
      traffic.push_random_event(8'h10 + e, 160, 10, 0, 20, 20, 10, 16 * e);
    end
    model_update();
    core_wait(400);

    // Reset 1 cuts off a response after two bytes
    ring_commands++;
    response_done = 0;
    response_expected = 1;
    ring_send('{COMMAND_READ, REG_ID});
    for (int i = 0; i < 40 && response_length < 2; i++) begin
      @(ring_sample);
      #0.1;
    end
    if (response_length < 2) begin
      fail("ring_reset: the response to be cut off never started");
    end
    #13;
    start_ring_reset();
    // A frame sent during the reset is ignored
    ring_send('{COMMAND_READ, REG_CONTROL});
    repeat (3) begin
      @(posedge ring_clk);
    end
    end_ring_reset();
    ring_command_after_reset("ring reset during a response");
    repeat (45) begin
      @(posedge ring_clk);
    end

    // Reset 2 cuts a write frame after its third byte
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = COMMAND_WRITE;
    @(posedge ring_clk);
    #1;
    ring_in_data = REG_CONTROL;
    @(posedge ring_clk);
    #1;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #1;
    ring_in_data = 8'h00;
    #4;
    start_ring_reset();
    @(posedge ring_clk);
    #1;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #1;
    ring_in_data = 8'h0F;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (4) begin
      @(posedge ring_clk);
    end
    end_ring_reset();
    ring_command_after_reset("ring reset during a frame");
    expect_read(REG_CONTROL, RESPONSE_DONE, 32'h0, "CONTROL after a write frame cut by reset");

    wait_records(60000);
    expect_quiet(100);
    check_counters();

    // Commands on the first edges after resets of both domains, and after
    // ring resets alone with the core running. Six reads a round reach well
    // past the point where the answers turn from not ready to done.
    ring_start_rounds(6);
    ring_reset_open_rounds();
    check_counters();

    // CLIPPED_RECORDS through a ring reset
    // The core resets of the rounds above cleared every counter, so the
    // streams align again and an event with two clipped records of three
    // goes first.
    traffic.push_alignment(8'h2F, 0, 0);
    traffic.push_full_event(8'h30, 4, 0);
    traffic.push_descriptor(descriptor(8'h30, 0, 0, 0, 2, 6, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h30, 1, 0, 1, 0, 4, 0, 0), 0);
    traffic.push_descriptor(descriptor(8'h30, 2, 1, 2, 3, 2, 0, 0), 0);
    model_update();
    wait_records(20000);
    expect_quiet(100);
    check_counters();
    if (clipped_since_reset < 2) begin
      fail($sformatf("ring_reset: %0d clipped records before the ring reset, wanted 2 or more",
                     clipped_since_reset));
    end
    start_ring_reset();
    ring_wait(5);
    end_ring_reset();
    ring_wait(12);
    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, clipped_since_reset & 32'hFFFF,
                "CLIPPED_RECORDS after a ring reset alone");
    check_counters();
  endtask

  // Runs next_event and same_bank
  // Layers 0 to 3 bin into road 0 and layers 4 to 7 into road 1, over the
  // whole z range, so a record shows which layers its hits had. Even events
  // carry layers 0 to 3 and odd events layers 4 to 7, so a hit read from the
  // wrong event shows up on the other road.
  task automatic load_layer_table();
    logic [63:0] entries [256];
    bit used [256];
    for (int address = 0; address < 256; address++) begin
      used[address] = 0;
      entries[address] = '0;
    end
    for (int layer = 0; layer < 8; layer++) begin
      entries[{3'(layer), 5'd0}] = table_entry(1, layer / 4, layer / 4, 0, 4095, 25'(layer / 4));
      used[{3'(layer), 5'd0}] = 1;
    end
    load_table(entries, used);
  endtask

  // The list is dealt to A and B in turn, so the hits are numbered in list
  // order. It holds the banks one after the other in the given order, and
  // each bank's hits step through its layers, so neighbouring addresses
  // differ. z stays where no offset can push it out of the window.
  function automatic stored_event push_listed_event(int event_number, int counts [8],
                                                    int order [8], int first_layer [8],
                                                    int layers [8]);
    logic [31:0] hits [$];
    logic [31:0] hits_a [$];
    logic [31:0] hits_b [$];
    foreach (order[i]) begin
      int bank;
      bank = order[i];
      for (int j = 0; j < counts[bank]; j++) begin
        int z;
        z = traffic.random.range(1000, 3000);
        hits.push_back(hit_word(bank, first_layer[bank] + j % layers[bank], 0, z,
                                traffic.random.below(256)));
      end
    end
    foreach (hits[i]) begin
      if (i % 2 == 0) begin
        hits_a.push_back(hits[i]);
      end else begin
        hits_b.push_back(hits[i]);
      end
    end
    traffic.push_hits(0, hits_a, 0, 1);
    traffic.push_hits(1, hits_b, 0, 1);
    traffic.push_marker(0, event_number, 0);
    traffic.push_marker(1, event_number, 0);
    return number_hits(hits_a, hits_b);
  endfunction

  // A bank serves one access per cycle and a hit is back in its engine six
  // cycles after the request. So the n hits that RoIs read from one bank,
  // the first of them taken at roi_in on edge k, are not all back before
  // edge k + n + 6, and the next event cannot have started before then.
  function automatic longint reads_back_bound(int indices [$], int banks [$], int counts [$]);
    longint bound;
    bound = 0;
    for (int bank = 0; bank < 8; bank++) begin
      longint first;
      int total;
      first = -1;
      total = 0;
      foreach (indices[i]) begin
        if (banks[i] == bank) begin
          if (first < 0 || roi_taken_cycles[indices[i]] < first) begin
            first = roi_taken_cycles[indices[i]];
          end
          total += counts[i];
        end
      end
      if (first >= 0 && first + total + 6 > bound) begin
        bound = first + total + 6;
      end
    end
    return bound;
  endfunction

  task automatic check_streams_held(int taken_a_before, int taken_b_before, string when);
    if (!hit_a_valid || !hit_b_valid) begin
      fail({"bench setup: the next event's words are not waiting on both streams ", when});
    end
    if (traffic.source_a.accepted != taken_a_before ||
        traffic.source_b.accepted != taken_b_before || hit_a_ready !== 1'b0 ||
        hit_b_ready !== 1'b0) begin
      fail($sformatf("%s: the streams took %0d and %0d words with ready %b %b while the event was sealed",
                     when, traffic.source_a.accepted - taken_a_before,
                     traffic.source_b.accepted - taken_b_before, hit_a_ready, hit_b_ready));
    end
  endtask

  task automatic check_release(longint bound, string when);
    if (stream_moved_cycle < 0) begin
      fail({when, ": the next event's words were never taken"});
    end else if (stream_moved_cycle < bound) begin
      fail($sformatf("%s: the next event's first word was taken on edge %0d, but the reads of the event cannot be back before edge %0d",
                     when, stream_moved_cycle, bound));
    end
  endtask

  task automatic check_next_sealed(logic [7:0] event_number, string when);
    logic [31:0] value;
    logic [7:0] want;
    want = break_expect ? event_number - 1 : event_number;
    read_status(value);
    if (value[5:4] !== 2'b11 || value[15:8] !== want || value[3:0] !== 4'h0) begin
      fail($sformatf("%s: STATUS %08h, wanted event %02h sealed, the writer aligned, no engine drained",
                     when, value, want));
    end
    expect_read(REG_EVENTS, RESPONSE_DONE, (traffic.model.events - (break_expect ? 1 : 0)) & 32'hFFFF,
                {"EVENTS ", when});
  endtask

  // Run next_event
  // Each round ends an event with its last descriptor and sends the next
  // event's first descriptor right behind it on roi_in, 0, 1, 2, 3, 5 or 8
  // idle cycles later, while the next event's hits wait on the streams. The
  // four kinds of round differ in what the last descriptor leaves behind:
  //   0  its own 40 reads, on an otherwise idle filler
  //   1  the same, and a descriptor of its own event after it, which is stale
  //   2  an empty last descriptor behind a 40-hit read, and a stale one after it
  //   3  its reads queued behind four engines busy on another bank
  // The next event holds 12 hits in the bank that the last descriptor reads,
  // written first or last, and its first descriptor reads the last four.
  function automatic stored_event push_round_event(int event_number, int round);
    int counts [8];
    int order [8];
    int first_layer [8];
    int layers [8];
    int long_bank;
    int short_bank;
    int busy_bank;
    int position;
    long_bank = round % 8;
    short_bank = (round + 7) % 8;
    busy_bank = (round + 4) % 8;
    for (int bank = 0; bank < 8; bank++) begin
      counts[bank] = traffic.random.range(3, 16);
      first_layer[bank] = 4 * (event_number % 2);
      layers[bank] = 4;
    end
    counts[long_bank] = 40;
    counts[short_bank] = 12;
    counts[busy_bank] = 30;
    position = 0;
    if (round % 2 == 0) begin
      order[position++] = short_bank;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (bank != long_bank && bank != short_bank) begin
        order[position++] = bank;
      end
    end
    order[position++] = long_bank;
    if (round % 2 == 1) begin
      order[position++] = short_bank;
    end
    return push_listed_event(event_number, counts, order, first_layer, layers);
  endfunction

  task automatic run_next_event();
    localparam int ROUNDS = 24;
    int gaps [6];
    stored_event stored [$];
    logic [7:0] first_event;
    int roi;
    int stale_wanted;
    gaps = '{0, 1, 2, 3, 5, 8};
    bring_up();
    load_layer_table();
    record_ready_percent = 100;
    first_event = 8'hF4;
    traffic.push_alignment(first_event - 1, 0, 0);
    stored.push_back(push_round_event(first_event, 0));
    model_update();
    roi = 0;
    stale_wanted = 0;

    for (int r = 0; r < ROUNDS; r++) begin
      logic [7:0] number;
      int kind;
      int gap;
      int long_bank;
      int busy_bank;
      int last_index;
      int behind;
      int indices [$];
      int banks [$];
      int counts [$];
      int taken_a_before;
      int taken_b_before;
      logic [47:0] last_roi;
      logic [47:0] stale_roi;
      longint bound;
      string when;
      number = first_event + r;
      kind = r % 4;
      gap = gaps[r / 4];
      long_bank = r % 8;
      busy_bank = (r + 4) % 8;
      when = $sformatf("next_event round %0d (kind %0d, gap %0d, event %02h)", r, kind, gap,
                       number);

      // The next event waits on the streams until this one is released
      stored.push_back(push_round_event(8'(number + 1), r + 1));
      model_update();
      wait_sealed(number);
      taken_a_before = traffic.source_a.accepted;
      taken_b_before = traffic.source_b.accepted;

      // What the last descriptor leaves behind
      case (kind)
        0, 1: begin
          traffic.push_descriptor(descriptor(number, roi++, 0, busy_bank, 2, 10,
                                             traffic.random_offset(), 0), 0);
          traffic.push_descriptor(descriptor(number, roi++, 0, (r + 2) % 8, 0, 255,
                                             traffic.random_offset(), 1), 0);
          model_update();
          wait_records(5000);
        end
        2: begin
          indices.push_back(traffic.source_roi.history.size());
          banks.push_back(long_bank);
          counts.push_back(40);
          traffic.push_descriptor(descriptor(number, roi++, 0, long_bank, 0, 40,
                                             traffic.random_offset(), 0), 0);
        end
        default: begin
          for (int i = 0; i < 4; i++) begin
            indices.push_back(traffic.source_roi.history.size());
            banks.push_back(busy_bank);
            counts.push_back(30);
            traffic.push_descriptor(descriptor(number, roi++, 0, busy_bank, 0, 30,
                                               traffic.random_offset(), i), 0);
          end
        end
      endcase
      check_streams_held(taken_a_before, taken_b_before, when);

      // The last descriptor and what follows it
      last_index = traffic.source_roi.history.size();
      if (kind == 2) begin
        last_roi = descriptor(number, roi++, 1, long_bank, 0, 0, 0, 2);
      end else begin
        last_roi = descriptor(number, roi++, 1, long_bank, 0, 40, traffic.random_offset(), 0);
        indices.push_back(last_index);
        banks.push_back(long_bank);
        counts.push_back(40);
      end
      stream_moved_cycle = -1;
      stream_watch = 1;
      traffic.push_descriptor(last_roi, 0);
      behind = 1;
      if (kind == 1 || kind == 2) begin
        stale_roi = descriptor(number, roi++, kind == 2, long_bank, 0, 5, 0, 3);
        traffic.push_descriptor(stale_roi, gap);
        stale_wanted++;
        behind = 2;
      end
      traffic.push_descriptor(descriptor(8'(number + 1), roi++, 0, long_bank, 8, 255,
                                         traffic.random_offset(), 1), gap);
      model_update();
      if (break_expect && behind == 2) begin
        expected[expected.size() - 2].record[0] =
            traffic.model.dispatched_record(stale_roi, stored[r]);
      end
      wait_records(20000);
      stream_watch = 0;

      // Arrival at roi_in, the release and the next seal
      for (int i = 1; i <= behind; i++) begin
        longint distance;
        distance = roi_taken_cycles[last_index + i] - roi_taken_cycles[last_index + i - 1];
        if (distance != gap + 1 + (break_expect ? 1 : 0)) begin
          fail($sformatf("%s: descriptor %0d behind the last one taken %0d cycles after the one before it, wanted %0d",
                         when, i, distance, gap + 1 + (break_expect ? 1 : 0)));
        end
      end
      bound = reads_back_bound(indices, banks, counts);
      check_release(bound, when);
      $display("%s: next event's first word %0d cycles after the last descriptor, reads back %0d cycles after it at the earliest",
               when, stream_moved_cycle - roi_taken_cycles[last_index],
               bound - roi_taken_cycles[last_index]);
      check_next_sealed(8'(number + 1), when);
    end

    // The last event ends with its own last descriptor
    traffic.push_descriptor(descriptor(8'(first_event + ROUNDS), roi++, 1, 3, 0, 6, 0, 0), 0);
    model_update();
    wait_records(5000);
    expect_quiet(200);
    check_counters();
    expect_model("STALE_DESCRIPTORS", traffic.model.stale_descriptors, stale_wanted);
    expect_model("PROTOCOL_ERRORS", traffic.model.protocol_errors, 0);
    expect_model("EVENTS", traffic.model.events, ROUNDS + 1);
  endtask

  // Run same_bank
  // A lone engine reads one hit per cycle, and a descriptor sent right behind
  // another reaches its engine a fixed number of cycles later. A second RoI
  // that starts that many addresses further on therefore asks for the same
  // address of the same bank in the same cycle as the first, and the two then
  // stay in step. The ports show neither that distance nor the grant order,
  // so the run sweeps the distance. Every bank but 6 steps through all eight
  // layers, so an RoI of up to seven hits shows exactly where it read.
  task automatic push_same_bank(stored_event stored, int bank, int starts [$], int counts [$],
                                inout int roi);
    foreach (starts[i]) begin
      logic [47:0] next_roi;
      next_roi = descriptor(8'h90, roi++, 0, bank, starts[i], counts[i],
                            traffic.random.range(-500, 500), i);
      traffic.push_descriptor(next_roi, 0);
      model_update();

      // Expect the later engines to get the hit after the one they asked for
      if (break_expect && i > 0) begin
        logic [31:0] hits [$];
        for (int j = 1; j <= counts[i]; j++) begin
          hits.push_back(stored.words[bank][starts[i] + j]);
        end
        expected[expected.size() - 1].record[0] = traffic.model.make_record(next_roi, 4'd0, hits);
      end
    end
    wait_records(5000);
  endtask

  task automatic run_same_bank();
    int counts [8];
    int order [8];
    int first_layer [8];
    int layers [8];
    stored_event stored;
    int roi;
    int taken_a_before;
    int taken_b_before;
    int indices [$];
    int banks [$];
    int reads [$];
    int first_index;
    bring_up();
    load_layer_table();
    record_ready_percent = 100;
    traffic.push_alignment(8'h8F, 0, 0);
    for (int bank = 0; bank < 8; bank++) begin
      counts[bank] = 24;
      order[bank] = bank;
      first_layer[bank] = 0;
      layers[bank] = 8;
    end
    counts[3] = 96;
    counts[6] = 96;
    layers[6] = 4;
    stored = push_listed_event(8'h90, counts, order, first_layer, layers);

    // Event 91 writes bank 6 alone and waits on the streams
    for (int bank = 0; bank < 8; bank++) begin
      counts[bank] = 0;
      first_layer[bank] = 4;
      layers[bank] = 4;
    end
    counts[6] = 48;
    void'(push_listed_event(8'h91, counts, order, first_layer, layers));
    model_update();
    wait_sealed(8'h90);
    taken_a_before = traffic.source_a.accepted;
    taken_b_before = traffic.source_b.accepted;
    roi = 0;

    // Two engines, the second RoI d addresses on, with every engine free and
    // then with engines 3 and 0 alone, whose requesters lie at both ends
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        expect_write(REG_CONTROL, 32'h6, RESPONSE_DONE, 32'h6, "CONTROL engines 3 and 0 alone");
      end
      for (int d = 0; d < 12; d++) begin
        push_same_bank(stored, 3, '{4 * d + pass, 4 * d + pass + d}, '{12, 6}, roi);
      end
    end
    expect_write(REG_CONTROL, 32'h0, RESPONSE_DONE, 32'h0, "CONTROL release");

    // Three and four engines, each RoI starting where the ones before it
    // have got to while they share the bank
    for (int third = 5; third <= 7; third++) begin
      push_same_bank(stored, 3, '{40, 44, 40 + third}, '{24, 20, 6}, roi);
      for (int fourth = 6; fourth <= 9; fourth++) begin
        push_same_bank(stored, 3, '{40, 44, 40 + third, 40 + fourth}, '{24, 20, 16, 6}, roi);
      end
    end

    // Pairs on the other banks but 6
    for (int bank = 0; bank < 8; bank++) begin
      if (bank != 3 && bank != 6) begin
        for (int d = 3; d <= 6; d++) begin
          push_same_bank(stored, bank, '{0, d}, '{12, 6}, roi);
        end
      end
    end

    // A read and a write never meet on one bank, so the closest the ports
    // allow is the last read of an event right before the next event's first
    // write, and the first read right after the seal. Four engines read all
    // of bank 6, and event 91's descriptors wait at the head for bank 6.
    check_streams_held(taken_a_before, taken_b_before, "same_bank before the last reads");
    first_index = traffic.source_roi.history.size();
    for (int i = 0; i < 4; i++) begin
      indices.push_back(traffic.source_roi.history.size());
      banks.push_back(6);
      reads.push_back(96);
      traffic.push_descriptor(descriptor(8'h90, roi++, i == 3, 6, 0, 96, traffic.random_offset(),
                                         0), 0);
    end
    stream_moved_cycle = -1;
    stream_watch = 1;
    traffic.push_descriptor(descriptor(8'h91, roi++, 0, 6, 44, 255, traffic.random_offset(), 0),
                            0);
    traffic.push_descriptor(descriptor(8'h91, roi++, 0, 6, 47, 1, 0, 1), 0);
    traffic.push_descriptor(descriptor(8'h91, roi++, 0, 6, 40, 8, traffic.random_offset(), 2), 0);
    traffic.push_descriptor(descriptor(8'h91, roi++, 0, 6, 0, 48, traffic.random_offset(), 3), 0);
    model_update();
    wait_records(20000);
    stream_watch = 0;
    check_release(reads_back_bound(indices, banks, reads), "same_bank bank 6");
    $display("same_bank: event 91's first word %0d cycles after the first read of bank 6 was sent",
             stream_moved_cycle - roi_taken_cycles[first_index]);
    check_next_sealed(8'h91, "same_bank after event 90");

    traffic.push_descriptor(descriptor(8'h91, roi++, 1, 6, 0, 4, 0, 0), 0);
    model_update();
    wait_records(5000);
    expect_quiet(200);
    check_counters();
  endtask

  // Run vectors
  function automatic bit read_hex_lines(string path, ref string lines [$]);
    int handle;
    string line;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    while ($fgets(line, handle) > 0) begin
      int last;
      last = line.len() - 1;
      while (last >= 0 && (line[last] == 8'h0A || line[last] == 8'h0D || line[last] == 8'h20)) begin
        last--;
      end
      if (last < 0 || line[0] == 8'h23) begin
        continue;
      end
      lines.push_back(line.substr(0, last));
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(string name);
    string lines [$];
    string folder;
    logic [63:0] entries [256];
    bit used [256];
    logic [127:0] file_records [$];
    logic [63:0] value;
    logic [63:0] other;
    int count;
    folder = {"tests/cases/", name, "/"};
    $display("case %s", name);
    watchdog_cycles = core_cycle + 400000;
    for (int address = 0; address < 256; address++) begin
      used[address] = 0;
      entries[address] = '0;
    end

    // Table, streams, descriptors and records
    if (!read_hex_lines({folder, "table.hex"}, lines)) begin
      return;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h %h", value, other) != 2 || value > 255) begin
        fail($sformatf("%stable.hex: cannot read line '%s'", folder, lines[i]));
      end else begin
        entries[value[7:0]] = other;
        used[value[7:0]] = 1;
      end
    end
    bring_up();
    traffic.model = new();
    load_table(entries, used);
    record_ready_percent = 70;

    if (!read_hex_lines({folder, "stream_a.hex"}, lines)) begin
      return;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h", value) != 1) begin
        fail($sformatf("%sstream_a.hex: cannot read line '%s'", folder, lines[i]));
      end
      traffic.push_word(0, value[31:0], random_chance(20) ? random_range(1, 4) : 0);
    end
    if (!read_hex_lines({folder, "stream_b.hex"}, lines)) begin
      return;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h", value) != 1) begin
        fail($sformatf("%sstream_b.hex: cannot read line '%s'", folder, lines[i]));
      end
      traffic.push_word(1, value[31:0], random_chance(20) ? random_range(1, 4) : 0);
    end
    if (!read_hex_lines({folder, "descriptors.hex"}, lines)) begin
      return;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h", value) != 1) begin
        fail($sformatf("%sdescriptors.hex: cannot read line '%s'", folder, lines[i]));
      end
      traffic.push_descriptor(value[47:0], random_chance(20) ? random_range(1, 4) : 0);
    end
    if (!read_hex_lines({folder, "records.hex"}, lines)) begin
      return;
    end
    if (lines.size() % 2 != 0) begin
      fail($sformatf("%srecords.hex has an odd number of beats", folder));
    end
    for (int i = 0; i + 1 < lines.size(); i += 2) begin
      if ($sscanf(lines[i], "%h", value) != 1 || $sscanf(lines[i + 1], "%h", other) != 1) begin
        fail($sformatf("%srecords.hex: cannot read beats '%s' '%s'", folder, lines[i],
                       lines[i + 1]));
      end
      file_records.push_back({value, other});
    end

    // The bench's own model must agree with the case
    traffic.model.process();
    if (traffic.model.error_text != "") begin
      fail({"case ", name, ": ", traffic.model.error_text});
    end
    if (traffic.model.expected.size() != file_records.size()) begin
      fail($sformatf("case %s: bench model gives %0d records, records.hex %0d", name,
                     traffic.model.expected.size(), file_records.size()));
    end
    count = 0;
    foreach (file_records[i]) begin
      if (i < traffic.model.expected.size() && traffic.model.expected[i] !== file_records[i] &&
          count < 3) begin
        count++;
        fail($sformatf("case %s: bench model and records.hex differ at %0d\n  model %s\n  case  %s",
                       name, i, describe_record(traffic.model.expected[i]),
                       describe_record(file_records[i])));
      end
    end
    traffic.model.expected.delete();
    foreach (file_records[i]) begin
      want_record(file_records[i]);
    end
    wait_records(20000 + 40 * file_records.size() +
                 2 * (traffic.source_a.waiting() + traffic.source_b.waiting()));
    expect_quiet(200);
    check_counters();
  endtask

  task automatic run_vectors();
    string list;
    int start;
    if (!$value$plusargs("cases=%s", list) || list.len() == 0) begin
      fail("vectors: no +cases=NAME[,NAME] given");
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == 8'h2C) begin
        if (i > start) begin
          run_case(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endtask

  // Run selection
  initial begin
    start_bench("roif_tb", "workload");
    case (test_name)
      "workload": run_workload();
      "fresh": run_fresh();
      "events": run_events();
      "numbering": run_numbering();
      "stall": run_stall();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "next_event": run_next_event();
      "same_bank": run_same_bank();
      "vectors": run_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

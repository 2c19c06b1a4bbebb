// Directed testbench of roif_top
`timescale 1ns / 1ps

module roif_directed_tb;
  import roif_tb_pkg::*;

`include "roif_tb_harness.svh"
`include "roif_tb_scenarios.svh"

  // Run roads
  // Every road of every engine is shown alone in a record by the road
  // groups. Layers 1 to 7 give nested ranges, so scores of 4 to 7 are listed
  // early in a pass and must survive the later groups. Each engine runs alone
  // in turn and reads every bank, then all four share the banks.
  function automatic logic [63:0] nested_entry(int layer, int coarse);
    int first;
    int last;
    if (coarse == 0) begin
      first = 6 * layer;
      last = 95 - 5 * layer;
    end else if (coarse == 1) begin
      first = 48 + 6 * layer;
      last = 95 + 4 * layer;
    end else begin
      first = 60 + 5 * layer;
      last = first + 1;
    end
    return table_entry(1, first, last, 0, 4095, 25'(layer * 32'h0002_4681 + coarse));
  endfunction

  task automatic load_roads_table();
    hold_all();
    write_road_groups(0);
    for (int layer = 1; layer < 8; layer++) begin
      for (int coarse = 0; coarse < 3; coarse++) begin
        table_write(4'hF, {3'(layer), 5'(coarse)}, nested_entry(layer, coarse));
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      table_read_back(engine, {3'd7, 5'd1}, nested_entry(7, 1));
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
    add_road_group_hits(bank_hits, group_address, 0);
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

    // Each engine alone: one record per group of roads, then the nested
    // runs and whole banks with varied offsets
    roi = 0;
    for (int engine = 0; engine < 4; engine++) begin
      only_engines(4'(1 << engine));
      push_road_group_rois(8'h50, group_address, 0, 1, 0, roi);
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
    push_road_group_rois(8'h50, group_address, 0, 0, 1, roi);
    model_update();
    wait_records(30000);
    expect_quiet(200);
    check_counters();
  endtask

  // Run assign
  // A throughput run, which must reach one 64-hit RoI every 20 cycles, then
  // single-hit RoIs spaced apart that must go round the engines in turn
  task automatic run_assign();
    localparam int ROIS = 128;
    localparam int SPACED = 48;
    int roi;
    real interval;
    bring_up();
    load_standard_table();
    hold_all();
    write_engine_tags();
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

    // RoIs spaced apart go round the engines
    record_ready_percent = 90;
    roi = 200;
    round_robin_rois(8'h21, SPACED, roi);
    expect_quiet(100);
    check_counters();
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
  // Eight events in a row, each met at the head by older descriptors and
  // ended by one of the next event
  task automatic run_judge();
    int roi;
    bring_up();
    load_standard_table();
    record_ready_percent = 80;
    roi = 0;
    traffic.push_alignment(8'h1F, 0, 0);
    head_distances(8'h20, roi);
    expect_quiet(200);
    check_counters();
  endtask

  // Run ring_start
  task automatic run_ring_start();
    bring_up();
    ring_start_rounds(14);
    ring_reset_open_rounds();
    expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, "ID at the end");
  endtask

  // Run selection
  initial begin
    start_bench("roif_directed_tb", "roads");
    case (test_name)
      "roads": run_roads();
      "assign": run_assign();
      "judge": run_judge();
      "pressure": run_pressure();
      "ring_start": run_ring_start();
      "ring_reset_open": ring_reset_open_rounds();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

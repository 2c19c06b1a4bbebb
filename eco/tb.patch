--- a/tb/roif_tb_pkg.sv
+++ b/tb/roif_tb_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [7:0] REG_MARKER_MISMATCHES = 8'h15;
   localparam logic [7:0] REG_STALE_DESCRIPTORS = 8'h16;
   localparam logic [7:0] REG_DISCARDED_WORDS   = 8'h17;
+  localparam logic [7:0] REG_CLIPPED_RECORDS   = 8'h18;
 
   localparam logic [31:0] ID_VALUE = 32'h524F_4946;
 
--- a/tb/roif_tb.sv
+++ b/tb/roif_tb.sv
@@ -409,7 +409,11 @@
   task automatic run_stall();
     localparam int ROIS = 300;
     localparam int STALL = 3000;
+    localparam int BEAT_HOLD = 300;
     longint stall_end;
+    longint beat0_cycle;
+    longint reads_cycles;
+    int clipped_before;
     int accepted;
     bring_up();
     load_standard_table();
@@ -459,6 +463,58 @@
     wait_records(20000);
     expect_quiet(200);
     check_counters();
+
+    // Clipped record held between beats
+    // Event 11 has 8 hits in every bank. Of its five records, 1 and 3 run
+    // past the committed hits and 4 starts past them, so three are clipped.
+    // The records go out a beat at a time, and each read starts after the
+    // last beat taken, so the counts it must return are known exactly.
+    record_stall = 1;
+    record_ready_percent = 100;
+    clipped_before = clipped_since_reset;
+    traffic.push_full_event(8'h11, 8, 0);
+    traffic.push_descriptor(descriptor(8'h11, 0, 0, 0, 0, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h11, 1, 0, 1, 6, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h11, 2, 0, 2, 0, 8, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h11, 3, 0, 3, 5, 10, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h11, 4, 1, 4, 9, 3, 0, 0), 0);
+    model_update();
+    wait_record_valid(5000);
+    pass_beats(2, 100);
+    wait_record_valid(100);
+    if (rec_out_data[12 + STATUS_CLIPPED] !== 1'b1) begin
+      fail($sformatf("stall: beat 0 %016h waiting on rec_out is not clipped", rec_out_data));
+    end
+
+    core_wait(BEAT_HOLD);
+    check_record_counters($sformatf("with beat 0 of a clipped record held back %0d cycles",
+                                    BEAT_HOLD));
+    pass_beats(1, 100);
+    beat0_cycle = core_cycle;
+    check_record_counters("with beat 1 of a clipped record held back");
+    reads_cycles = core_cycle - beat0_cycle;
+    while (core_cycle < beat0_cycle + BEAT_HOLD) begin
+      core_wait(1);
+    end
+    check_record_counters($sformatf("with beat 1 of a clipped record held back %0d cycles",
+                                    core_cycle - beat0_cycle));
+    if (rec_out_valid !== 1'b1) begin
+      fail("stall: beat 1 of the clipped record no longer waits on rec_out");
+    end
+    if (core_cycle - beat0_cycle <= 200 || core_cycle - beat0_cycle <= reads_cycles) begin
+      fail($sformatf("stall: beat 1 held back only %0d cycles, two reads took %0d",
+                     core_cycle - beat0_cycle, reads_cycles));
+    end
+    $display("stall: beat 1 of a clipped record held back %0d cycles, two reads took %0d",
+             core_cycle - beat0_cycle, reads_cycles);
+    pass_beats(1, 100);
+    check_record_counters("once beat 1 of the clipped record is taken");
+
+    record_stall = 0;
+    wait_records(20000);
+    expect_quiet(200);
+    check_counters();
+    expect_model("clipped records of event 11", clipped_since_reset - clipped_before, 3);
   endtask
 
   // Run ring
@@ -470,7 +526,7 @@
     expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h0, {"TABLE_DATA_LOW ", when});
     expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h0, {"TABLE_DATA_HIGH ", when});
     expect_read(REG_TABLE_COMMAND, RESPONSE_DONE, 32'h0, {"TABLE_COMMAND ", when});
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 9; i++) begin
       expect_read(8'(REG_EVENTS + i), RESPONSE_DONE, 32'h0,
                   $sformatf("counter %02h %s", REG_EVENTS + i, when));
     end
@@ -509,7 +565,7 @@
     expect_frame('{8'h11, 8'h00}, RESPONSE_BAD, 0, "unknown command 11");
     expect_frame('{COMMAND_READ, 8'h07}, RESPONSE_BAD, 0, "read of address 07");
     expect_frame('{COMMAND_READ, 8'h0F}, RESPONSE_BAD, 0, "read of address 0F");
-    expect_frame('{COMMAND_READ, 8'h18}, RESPONSE_BAD, 0, "read of address 18");
+    expect_frame('{COMMAND_READ, 8'h19}, RESPONSE_BAD, 0, "read of address 19");
     expect_frame('{COMMAND_READ, 8'hFF}, RESPONSE_BAD, 0, "read of address FF");
     expect_frame('{COMMAND_WRITE, REG_ID, 8'h00, 8'h00, 8'h00, 8'h01}, RESPONSE_BAD, 0,
                  "write to ID");
@@ -725,6 +781,7 @@
     int base_b;
     int waited;
     bit ahead;
+    longint release_ring_cycle;
     bring_up();
     load_standard_table();
     traffic.push_alignment(8'h5F, 0, 0);
@@ -835,6 +892,32 @@
     wait_records(30000);
     expect_quiet(100);
     check_counters();
+
+    // Reset 3 clears CLIPPED_RECORDS
+    // Event 67 has 4 hits in every bank, and two of its three records are
+    // clipped, so the counter holds at least two before the reset.
+    traffic.push_full_event(8'h67, 4, 0);
+    traffic.push_descriptor(descriptor(8'h67, 8'hA0, 0, 0, 2, 6, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h67, 8'hA1, 0, 1, 0, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h67, 8'hA2, 1, 2, 3, 2, 0, 0), 0);
+    model_update();
+    wait_records(20000);
+    expect_quiet(100);
+    check_counters();
+    if (clipped_since_reset < 2) begin
+      fail($sformatf("core_reset: %0d clipped records before reset 3, wanted 2 or more",
+                     clipped_since_reset));
+    end
+    start_core_reset();
+    core_wait(10);
+    end_core_reset();
+    release_ring_cycle = ring_cycle;
+    while (ring_cycle < release_ring_cycle + 8) begin
+      @(posedge ring_clk);
+    end
+    first_transfer_watch = 0;
+    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, 32'h0, "CLIPPED_RECORDS after reset 3");
+    check_counters();
   endtask
 
   // Run ring_reset
@@ -948,6 +1031,31 @@
     ring_start_rounds(6);
     ring_reset_open_rounds();
     check_counters();
+
+    // CLIPPED_RECORDS through a ring reset
+    // The core resets of the rounds above cleared every counter, so the
+    // streams align again and an event with two clipped records of three
+    // goes first.
+    traffic.push_alignment(8'h2F, 0, 0);
+    traffic.push_full_event(8'h30, 4, 0);
+    traffic.push_descriptor(descriptor(8'h30, 0, 0, 0, 2, 6, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h30, 1, 0, 1, 0, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h30, 2, 1, 2, 3, 2, 0, 0), 0);
+    model_update();
+    wait_records(20000);
+    expect_quiet(100);
+    check_counters();
+    if (clipped_since_reset < 2) begin
+      fail($sformatf("ring_reset: %0d clipped records before the ring reset, wanted 2 or more",
+                     clipped_since_reset));
+    end
+    start_ring_reset();
+    ring_wait(5);
+    end_ring_reset();
+    ring_wait(12);
+    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, clipped_since_reset & 32'hFFFF,
+                "CLIPPED_RECORDS after a ring reset alone");
+    check_counters();
   endtask
 
   // Runs next_event and same_bank
--- a/tb/roif_tb_harness.svh
+++ b/tb/roif_tb_harness.svh
@@ -82,6 +82,7 @@
   // Core ports
   int          record_ready_percent;
   bit          record_stall;
+  int          record_beats_left;
   bit          core_reset_window;
   longint      core_release_cycle;
   bit          first_transfer_watch;
@@ -96,6 +97,7 @@
   bit          record_held;
   logic [63:0] record_held_data;
   int          records_since_reset;
+  int          clipped_since_reset;
   int          records_total;
   longint      first_record_cycle;
   longint      last_record_cycle;
@@ -242,6 +244,9 @@
     int match;
     records_since_reset++;
     records_total++;
+    if (record[64 + 12 + STATUS_CLIPPED]) begin
+      clipped_since_reset++;
+    end
     if (records_since_reset == 1) begin
       first_record_cycle = core_cycle;
     end
@@ -329,6 +334,10 @@
     record_held = rec_out_valid === 1'b1 && !rec_out_ready;
     record_held_data = rec_out_data;
     if (rec_out_valid === 1'b1 && rec_out_ready) begin
+      if (record_beats_left > 0) begin
+        record_beats_left--;
+        record_stall = record_beats_left == 0;
+      end
       if (!beat_phase) begin
         first_beat = rec_out_data;
         beat_phase = 1;
@@ -702,8 +711,8 @@
 
   // Counters against the model and the port counts since the last core reset
   task automatic check_counters();
-    logic [31:0] want [8];
-    string names [8];
+    logic [31:0] want [9];
+    string names [9];
     want[0] = traffic.model.events;
     want[1] = traffic.source_roi.accepted - roi_accepted_base;
     want[2] = records_since_reset;
@@ -712,13 +721,53 @@
     want[5] = traffic.model.marker_mismatches;
     want[6] = traffic.model.stale_descriptors;
     want[7] = traffic.model.discarded_words;
+    want[8] = clipped_since_reset;
     names = '{"EVENTS", "DESCRIPTORS", "RECORDS", "DROPPED_HITS", "PROTOCOL_ERRORS",
-              "MARKER_MISMATCHES", "STALE_DESCRIPTORS", "DISCARDED_WORDS"};
-    for (int i = 0; i < 8; i++) begin
+              "MARKER_MISMATCHES", "STALE_DESCRIPTORS", "DISCARDED_WORDS", "CLIPPED_RECORDS"};
+    for (int i = 0; i < 9; i++) begin
       expect_read(8'(REG_EVENTS + i), RESPONSE_DONE, want[i] & 32'hFFFF, names[i]);
     end
   endtask
 
+  // RECORDS and CLIPPED_RECORDS alone, for reads between the beats of a record
+  task automatic check_record_counters(string when);
+    expect_read(REG_RECORDS, RESPONSE_DONE, records_since_reset & 32'hFFFF, {"RECORDS ", when});
+    expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, clipped_since_reset & 32'hFFFF,
+                {"CLIPPED_RECORDS ", when});
+  endtask
+
+  // Lets the given number of record beats through, then holds rec_out_ready
+  // low again. The hold is set on the sample before the edge that takes the
+  // last beat, so rec_out_ready is already low for the next edge.
+  task automatic pass_beats(int beats, int timeout_cycles);
+    int waited;
+    record_beats_left = beats;
+    record_stall = 0;
+    waited = 0;
+    while (record_beats_left > 0 && waited < timeout_cycles) begin
+      core_wait(1);
+      waited++;
+    end
+    if (record_beats_left > 0) begin
+      fail($sformatf("%0d of %0d record beats not taken after %0d cycles", record_beats_left,
+                     beats, timeout_cycles));
+      record_beats_left = 0;
+      record_stall = 1;
+    end
+  endtask
+
+  task automatic wait_record_valid(int timeout_cycles);
+    int waited;
+    waited = 0;
+    while (rec_out_valid !== 1'b1 && waited < timeout_cycles) begin
+      core_wait(1);
+      waited++;
+    end
+    if (rec_out_valid !== 1'b1) begin
+      fail($sformatf("no record beat on rec_out after %0d cycles", timeout_cycles));
+    end
+  endtask
+
   // Resets
   task automatic start_core_reset();
     @(posedge clk);
@@ -730,6 +779,7 @@
     beat_phase = 0;
     record_held = 0;
     records_since_reset = 0;
+    clipped_since_reset = 0;
     roi_accepted_base = traffic.source_roi.accepted;
 
     traffic.restart_model();
@@ -820,9 +870,11 @@
     ring_commands = 0;
     records_total = 0;
     records_since_reset = 0;
+    clipped_since_reset = 0;
     roi_accepted_base = 0;
     record_ready_percent = 100;
     record_stall = 0;
+    record_beats_left = 0;
     core_reset_window = 1;
     ring_reset_window = 1;
     first_transfer_watch = 0;

diff -ru a/tb/roif_tb.sv b/tb/roif_tb.sv
--- a/tb/roif_tb.sv
+++ b/tb/roif_tb.sv
@@ -458,7 +458,19 @@
     $display("stall: %0d descriptors taken, roi_in_ready low for %0d cycles", accepted,
              roi_blocked_samples);
 
+    // RECORD_STALLED in the stall and while the buffered records flow
+    // While the records flow, rec_out_valid is high on fewer than half of the
+    // edges, so a bit that follows valid alone reads 1 in only some of the
+    // reads. Four reads give it four chances to show.
+    check_stall_read(0, 1, "stall: STATUS with a beat held back");
+    expect_frame('{COMMAND_WRITE, REG_STATUS, 8'h00, 8'h00, 8'h00, 8'h40}, RESPONSE_BAD, 0,
+                 "stall: write to STATUS with a beat held back");
+
     record_stall = 0;
+    core_wait(2);
+    for (int i = 1; i <= 4; i++) begin
+      check_stall_read(1, 1, $sformatf("stall: STATUS %0d while the records flow", i));
+    end
     record_ready_percent = 50;
     wait_records(20000);
     expect_quiet(200);
@@ -515,13 +527,20 @@
     expect_quiet(200);
     check_counters();
     expect_model("clipped records of event 11", clipped_since_reset - clipped_before, 3);
+
+    // RECORD_STALLED with no record offered
+    check_stall_read(1, 0, "stall: STATUS with no record offered and rec_out_ready high");
+    record_stall = 1;
+    core_wait(2);
+    check_stall_read(0, 0, "stall: STATUS with no record offered and rec_out_ready low");
+    record_stall = 0;
   endtask
 
   // Run ring
   task automatic check_register_defaults(string when);
     expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, {"ID ", when});
     expect_read(REG_CONTROL, RESPONSE_DONE, 32'h0, {"CONTROL ", when});
-    expect_read(REG_STATUS, RESPONSE_DONE, 32'h0, {"STATUS ", when});
+    expect_status({REVISION_VALUE, 24'h0}, {"STATUS ", when});
     expect_read(REG_TABLE_ADDRESS, RESPONSE_DONE, 32'h0, {"TABLE_ADDRESS ", when});
     expect_read(REG_TABLE_DATA_LOW, RESPONSE_DONE, 32'h0, {"TABLE_DATA_LOW ", when});
     expect_read(REG_TABLE_DATA_HIGH, RESPONSE_DONE, 32'h0, {"TABLE_DATA_HIGH ", when});
@@ -587,7 +606,7 @@
                  0, "write frame of seven bytes");
     expect_read(REG_CONTROL, RESPONSE_DONE, 32'h5, "CONTROL after bad frames");
     expect_read(REG_ID, RESPONSE_DONE, ID_VALUE, "ID after bad frames");
-    expect_read(REG_STATUS, RESPONSE_DONE, 32'h5, "STATUS with engines 0 and 2 held");
+    expect_status({REVISION_VALUE, 24'h5}, "STATUS with engines 0 and 2 held");
     expect_read(REG_EVENTS, RESPONSE_DONE, 32'h0, "EVENTS after bad frames");
     expect_read(REG_DISCARDED_WORDS, RESPONSE_DONE, 32'h0, "DISCARDED_WORDS after bad frames");
 
@@ -782,6 +801,7 @@
     int waited;
     bit ahead;
     longint release_ring_cycle;
+    logic [31:0] value;
     bring_up();
     load_standard_table();
     traffic.push_alignment(8'h5F, 0, 0);
@@ -858,6 +878,8 @@
     end
     model_update();
     check_first_transfers(1, 1, 1);
+    ring_wait(8);
+    read_status(value, "STATUS after reset 1");
 
     // Reset 2 once A has given marker 63 and B is in the middle of its hits
     record_ready_percent = 15;
@@ -888,6 +910,8 @@
     traffic.push_descriptor(descriptor(8'h66, 412, 1, 0, 2, 9, 0, 0), 0);
     model_update();
     check_first_transfers(1, 1, 1);
+    ring_wait(8);
+    read_status(value, "STATUS after reset 2");
     record_ready_percent = 70;
     wait_records(30000);
     expect_quiet(100);
@@ -908,6 +932,21 @@
       fail($sformatf("core_reset: %0d clipped records before reset 3, wanted 2 or more",
                      clipped_since_reset));
     end
+
+    // Reset 3 ends a stall
+    // A ready chance of 0 holds rec_out_ready low without stopping the draws
+    // of the handshake timing, as record_stall would. Event 68's first beat
+    // waits on rec_out until the reset.
+    record_ready_percent = 0;
+    traffic.push_full_event(8'h68, 4, 0);
+    traffic.push_descriptor(descriptor(8'h68, 8'hA3, 0, 3, 0, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h68, 8'hA4, 1, 4, 0, 4, 0, 0), 0);
+    model_update();
+    wait_record_valid(5000);
+    check_stall_read(0, 1, "core_reset: STATUS with a beat held back before reset 3");
+    if (!traffic.source_a.idle() || !traffic.source_b.idle() || !traffic.source_roi.idle()) begin
+      fail("core_reset: event 68 not taken whole before reset 3");
+    end
     start_core_reset();
     core_wait(10);
     end_core_reset();
@@ -917,6 +956,8 @@
     end
     first_transfer_watch = 0;
     expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, 32'h0, "CLIPPED_RECORDS after reset 3");
+    check_stall_read(0, 0, "core_reset: STATUS after reset 3 with rec_out_ready still low");
+    expect_status({REVISION_VALUE, 24'h0}, "STATUS after reset 3");
     check_counters();
   endtask
 
@@ -954,6 +995,7 @@
 
   task automatic run_ring_reset();
     int first_byte_cycle;
+    logic [31:0] value;
     bring_up();
     load_standard_table();
     record_ready_percent = 60;
@@ -1020,6 +1062,7 @@
     end_ring_reset();
     ring_command_after_reset("ring reset during a frame");
     expect_read(REG_CONTROL, RESPONSE_DONE, 32'h0, "CONTROL after a write frame cut by reset");
+    read_status(value, "STATUS after two ring resets in traffic");
 
     wait_records(60000);
     expect_quiet(100);
@@ -1031,6 +1074,7 @@
     ring_start_rounds(6);
     ring_reset_open_rounds();
     check_counters();
+    expect_status({REVISION_VALUE, 24'h0}, "STATUS after the reset rounds");
 
     // CLIPPED_RECORDS through a ring reset
     // The core resets of the rounds above cleared every counter, so the
@@ -1056,6 +1100,28 @@
     expect_read(REG_CLIPPED_RECORDS, RESPONSE_DONE, clipped_since_reset & 32'hFFFF,
                 "CLIPPED_RECORDS after a ring reset alone");
     check_counters();
+
+    // RECORD_STALLED through a ring reset
+    // The ring reset leaves the core alone, so the bit stays set while event
+    // 31's first beat is held back across it, and falls once the records
+    // have gone out.
+    record_ready_percent = 0;
+    traffic.push_full_event(8'h31, 4, 0);
+    traffic.push_descriptor(descriptor(8'h31, 3, 0, 3, 0, 4, 0, 0), 0);
+    traffic.push_descriptor(descriptor(8'h31, 4, 1, 4, 0, 4, 0, 0), 0);
+    model_update();
+    wait_record_valid(5000);
+    check_stall_read(0, 1, "ring_reset: STATUS with a beat held back");
+    start_ring_reset();
+    ring_wait(5);
+    end_ring_reset();
+    ring_wait(12);
+    check_stall_read(0, 1, "ring_reset: STATUS after a ring reset with the beat still held back");
+    record_ready_percent = 100;
+    wait_records(20000);
+    expect_quiet(100);
+    check_counters();
+    check_stall_read(1, 0, "ring_reset: STATUS with no record offered after the ring reset");
   endtask
 
   // Runs next_event and same_bank
diff -ru a/tb/roif_tb_harness.svh b/tb/roif_tb_harness.svh
--- a/tb/roif_tb_harness.svh
+++ b/tb/roif_tb_harness.svh
@@ -125,6 +125,15 @@
   logic [31:0] data_low_written;
   logic [31:0] data_high_written;
 
+  // rec_out through a STATUS read
+  bit          status_watch;
+  int          status_samples;
+  logic        status_ready;
+  bit          status_ready_steady;
+  bit          status_valid_high;
+  bit          status_valid_low;
+  int          status_valid_samples;
+
   // Clocks
   // Inputs change 1 ns after an edge and outputs are sampled 0.2 ns before
   // the next one, so neither side races the design's flip-flops.
@@ -348,6 +357,28 @@
     end
   end
 
+  // RECORD_STALLED shows rec_out on one clk edge that the ring does not tell,
+  // so a STATUS read watches every edge from before its first byte to its
+  // last response byte
+  always @(core_sample) begin
+    if (status_watch) begin
+      if (status_samples == 0) begin
+        status_ready = rec_out_ready;
+      end else if (rec_out_ready !== status_ready) begin
+        status_ready_steady = 0;
+      end
+      if (rec_out_valid !== 1'b1) begin
+        status_valid_high = 0;
+      end else begin
+        status_valid_samples++;
+      end
+      if (rec_out_valid !== 1'b0) begin
+        status_valid_low = 0;
+      end
+      status_samples++;
+    end
+  end
+
   always @(posedge clk) begin
     #1;
     traffic.source_roi.advance(taken_roi);
@@ -529,16 +560,63 @@
     bench_log::check_response(what, status, data, want_status, want_data);
   endtask
 
+  // STATUS reads
+  task automatic watched_status_read(output logic [7:0] status, output logic [31:0] value);
+    status_samples = 0;
+    status_ready_steady = 1;
+    status_valid_high = 1;
+    status_valid_low = 1;
+    status_valid_samples = 0;
+    status_watch = 1;
+    ring_read(REG_STATUS, status, value);
+    status_watch = 0;
+  endtask
+
+  // Bit 6 that the last read must return, or -1 when either value is right
+  // (rec_out_ready moved, or rec_out_valid rose while ready was low)
+  function automatic int stall_bit_wanted();
+    if (!status_ready_steady || status_samples == 0) begin
+      return -1;
+    end
+    if (status_valid_low || status_ready === 1'b1) begin
+      return 0;
+    end
+    if (status_valid_high) begin
+      return 1;
+    end
+    return -1;
+  endfunction
+
+  function automatic string rec_out_during_read();
+    string ready;
+    string valid;
+    ready = !status_ready_steady ? "moving" : (status_ready ? "held high" : "held low");
+    valid = status_valid_high ? "high" : (status_valid_low ? "low" : "changing");
+    valid = $sformatf("%s (high on %0d of %0d edges)", valid, status_valid_samples, status_samples);
+    return {"rec_out_ready ", ready, ", rec_out_valid ", valid};
+  endfunction
+
   // STATUS fields that hold in every state
-  task automatic read_status(output logic [31:0] value);
+  task automatic read_status(output logic [31:0] value, input string what = "STATUS");
     logic [7:0] status;
-    ring_read(REG_STATUS, status, value);
+    int stalled;
+    watched_status_read(status, value);
+    stalled = stall_bit_wanted();
     if (status !== RESPONSE_DONE) begin
       fail($sformatf("STATUS read answered %02h", status));
+    end else if (value[31:24] !== REVISION_VALUE) begin
+      fail($sformatf("%s %08h: REVISION %02h, wanted %02h", what, value, value[31:24],
+                     REVISION_VALUE));
     end
-    if (value[31:16] !== '0 || value[7:6] !== '0) begin
+    if (value[23:16] !== '0 || value[7] !== 1'b0) begin
       fail($sformatf("STATUS %08h has unused bits set", value));
     end
+    if (stalled >= 0 && value[RECORD_STALLED_BIT] !== stalled[0]) begin
+      fail($sformatf("%s %08h: RECORD_STALLED %b with %s through the read, wanted %0d", what,
+                     value, value[RECORD_STALLED_BIT], rec_out_during_read(), stalled));
+    end else if ($isunknown(value[RECORD_STALLED_BIT])) begin
+      fail($sformatf("%s %08h: RECORD_STALLED unknown", what, value));
+    end
     if (!value[4] && value[15:8] !== '0) begin
       fail($sformatf("STATUS %08h gives an event number with no event sealed", value));
     end
@@ -548,6 +626,39 @@
     end
   endtask
 
+  // STATUS against a whole value, bit 6 as the record output decides it
+  task automatic expect_status(logic [31:0] want, string what);
+    logic [7:0] status;
+    logic [31:0] value;
+    int stalled;
+    watched_status_read(status, value);
+    stalled = stall_bit_wanted();
+    want[RECORD_STALLED_BIT] = (stalled >= 0) ? stalled[0] : value[RECORD_STALLED_BIT] === 1'b1;
+    bench_log::check_response(what, status, value, RESPONSE_DONE, want);
+  endtask
+
+  // A STATUS read with rec_out_ready held through it, so that bit 6 must read
+  // valid and not ready. With ready high, records count as flowing when
+  // rec_out_valid is high on any edge of the read.
+  task automatic check_stall_read(bit ready, bit valid, string what);
+    logic [31:0] value;
+    bit held;
+    read_status(value, what);
+    if (!valid) begin
+      held = status_valid_low;
+    end else if (ready) begin
+      held = status_valid_samples > 0;
+    end else begin
+      held = status_valid_high;
+    end
+    if (!status_ready_steady || status_ready !== ready || !held) begin
+      fail($sformatf("bench setup: %s: %s through the read, wanted rec_out_ready held %s and rec_out_valid %s",
+                     what, rec_out_during_read(), ready ? "high" : "low",
+                     !valid ? "low" : (ready ? "high on some edges" : "high")));
+    end
+    $display("%s: STATUS %08h with %s", what, value, rec_out_during_read());
+  endtask
+
   task automatic wait_drained(logic [3:0] engines);
     logic [31:0] value;
     for (int i = 0; i < 60; i++) begin
@@ -884,6 +995,7 @@
     response_done = 0;
     response_length = 0;
     response_start_cycle = 0;
+    status_watch = 0;
     frame_length = 0;
     frame_last_cycle = 0;
     control_written = '0;
diff -ru a/tb/roif_tb_pkg.sv b/tb/roif_tb_pkg.sv
--- a/tb/roif_tb_pkg.sv
+++ b/tb/roif_tb_pkg.sv
@@ -23,6 +23,10 @@
 
   localparam logic [31:0] ID_VALUE = 32'h524F_4946;
 
+  // STATUS fields of release 1.7
+  localparam int         RECORD_STALLED_BIT = 6;
+  localparam logic [7:0] REVISION_VALUE     = 8'h01;
+
   // Ring commands and response status
   localparam logic [7:0] COMMAND_READ  = 8'h10;
   localparam logic [7:0] COMMAND_WRITE = 8'h20;

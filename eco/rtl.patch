diff -ruN a/rtl/top/record_merger.sv b/rtl/top/record_merger.sv
--- a/rtl/top/record_merger.sv
+++ b/rtl/top/record_merger.sv
@@ -21,7 +21,8 @@
   output logic         rec_out_valid,
   input  logic         rec_out_ready,
   output logic [63:0]  rec_out_data,
-  output logic         record_done
+  output logic         record_done,
+  output logic         record_clipped
 );
 
   logic [4:0]   pending_q;
@@ -292,7 +293,8 @@
     .rec_out_valid (rec_out_valid),
     .rec_out_ready (rec_out_ready),
     .rec_out_data  (rec_out_data),
-    .record_done   (record_done)
+    .record_done   (record_done),
+    .record_clipped (record_clipped)
   );
 
 endmodule
diff -ruN a/rtl/top/record_output.sv b/rtl/top/record_output.sv
--- a/rtl/top/record_output.sv
+++ b/rtl/top/record_output.sv
@@ -15,7 +15,8 @@
   output logic        rec_out_valid,
   input  logic        rec_out_ready,
   output logic [63:0] rec_out_data,
-  output logic        record_done
+  output logic        record_done,
+  output logic        record_clipped
 );
 
   logic [1:0]  held_q;
@@ -24,6 +25,9 @@
   logic        last_seen_q;
   logic        sent;
   logic        record_done_q;
+  logic        clip_seen_q;
+  logic        clipped_q;
+  logic        record_clipped_q;
 
   logic        spare_valid_q;
   logic [63:0] spare_data_q;
@@ -61,6 +65,26 @@
   assign output_room = (held_q != 2'd3);
   assign record_done = record_done_q;
 
+  // Clipped records (release 1.4)
+  // The clipped bit of the status (beat 0, bit 12) is seen one edge late as the
+  // transfer is, kept when beat 0 is sent, and counted with the record when its
+  // last beat is sent, on the same edge as record_done.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_seen_q <= 1'b0;
+      clipped_q <= 1'b0;
+      record_clipped_q <= 1'b0;
+    end else begin
+      clip_seen_q <= out_data_q[12];
+      if (sent && !last_seen_q) begin
+        clipped_q <= clip_seen_q;
+      end
+      record_clipped_q <= sent && last_seen_q && clipped_q;
+    end
+  end
+
+  assign record_clipped = record_clipped_q;
+
   // Spare register
   assign capture_take = capture_valid && !spare_valid_q;
 
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -24,6 +24,7 @@
   input  logic         events_inc,
   input  logic         descriptors_inc,
   input  logic         records_inc,
+  input  logic         clipped_records_inc,
   input  logic [1:0]   dropped_hits_inc,
   input  logic         protocol_errors_inc,
   input  logic         marker_mismatches_inc,
@@ -55,6 +56,7 @@
   localparam logic [7:0] ADDRESS_MARKER_MISMATCH = 8'h15;
   localparam logic [7:0] ADDRESS_STALE           = 8'h16;
   localparam logic [7:0] ADDRESS_DISCARDED_WORDS = 8'h17;
+  localparam logic [7:0] ADDRESS_CLIPPED_RECORDS = 8'h18;
   localparam logic [31:0] ID_VALUE               = 32'h524F4946;
 
   localparam logic [1:0] STATUS_DONE      = 2'd0;
@@ -101,6 +103,7 @@
   logic [15:0] marker_mismatches_count;
   logic [15:0] stale_descriptors_count;
   logic [15:0] discarded_words_count;
+  logic [15:0] clipped_records_count;
 
   // Command register
   assign command_ready = state == IDLE;
@@ -133,7 +136,8 @@
       ADDRESS_PROTOCOL_ERRORS,
       ADDRESS_MARKER_MISMATCH,
       ADDRESS_STALE,
-      ADDRESS_DISCARDED_WORDS: writable = 1'b0;
+      ADDRESS_DISCARDED_WORDS,
+      ADDRESS_CLIPPED_RECORDS: writable = 1'b0;
       ADDRESS_CONTROL,
       ADDRESS_TABLE_ADDRESS,
       ADDRESS_TABLE_DATA_LOW,
@@ -359,6 +363,14 @@
     .count     (discarded_words_count)
   );
 
+  event_counter u_clipped_records (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .test_mode (test_mode),
+    .step      (clipped_records_inc),
+    .count     (clipped_records_count)
+  );
+
   // Read back
   always_comb begin
     read_value = 32'd0;
@@ -382,6 +394,7 @@
       ADDRESS_MARKER_MISMATCH: read_value[15:0] = marker_mismatches_count;
       ADDRESS_STALE:           read_value[15:0] = stale_descriptors_count;
       ADDRESS_DISCARDED_WORDS: read_value[15:0] = discarded_words_count;
+      ADDRESS_CLIPPED_RECORDS: read_value[15:0] = clipped_records_count;
       default:                 read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -23,6 +23,7 @@
   input  logic         events_inc,
   input  logic         descriptors_inc,
   input  logic         records_inc,
+  input  logic         clipped_records_inc,
   input  logic [1:0]   dropped_hits_inc,
   input  logic         protocol_errors_inc,
   input  logic         marker_mismatches_inc,
@@ -170,6 +171,7 @@
     .events_inc            (events_inc),
     .descriptors_inc       (descriptors_inc),
     .records_inc           (records_inc),
+    .clipped_records_inc   (clipped_records_inc),
     .dropped_hits_inc      (dropped_hits_inc),
     .protocol_errors_inc   (protocol_errors_inc),
     .marker_mismatches_inc (marker_mismatches_inc),
diff -ruN a/rtl/top/roif_top.sv b/rtl/top/roif_top.sv
--- a/rtl/top/roif_top.sv
+++ b/rtl/top/roif_top.sv
@@ -51,6 +51,7 @@
   logic         events_inc;
   logic         descriptors_inc;
   logic         records_inc;
+  logic         clipped_records_inc;
   logic [1:0]   dropped_hits_inc;
   logic         protocol_errors_inc;
   logic         marker_mismatches_inc;
@@ -197,7 +198,8 @@
     .rec_out_valid     (rec_out_valid),
     .rec_out_ready     (rec_out_ready),
     .rec_out_data      (rec_out_data),
-    .record_done       (records_inc)
+    .record_done       (records_inc),
+    .record_clipped    (clipped_records_inc)
   );
 
   ring_node u_ring (
@@ -218,6 +220,7 @@
     .events_inc            (events_inc),
     .descriptors_inc       (descriptors_inc),
     .records_inc           (records_inc),
+    .clipped_records_inc   (clipped_records_inc),
     .dropped_hits_inc      (dropped_hits_inc),
     .protocol_errors_inc   (protocol_errors_inc),
     .marker_mismatches_inc (marker_mismatches_inc),

diff -ruN a/rtl/top/record_merger.sv b/rtl/top/record_merger.sv
--- a/rtl/top/record_merger.sv
+++ b/rtl/top/record_merger.sv
@@ -22,7 +22,8 @@
   input  logic         rec_out_ready,
   output logic [63:0]  rec_out_data,
   output logic         record_done,
-  output logic         record_clipped
+  output logic         record_clipped,
+  output logic         record_stalled
 );
 
   logic [4:0]   pending_q;
@@ -294,7 +295,8 @@
     .rec_out_ready (rec_out_ready),
     .rec_out_data  (rec_out_data),
     .record_done   (record_done),
-    .record_clipped (record_clipped)
+    .record_clipped (record_clipped),
+    .record_stalled (record_stalled)
   );
 
 endmodule
diff -ruN a/rtl/top/record_output.sv b/rtl/top/record_output.sv
--- a/rtl/top/record_output.sv
+++ b/rtl/top/record_output.sv
@@ -16,7 +16,8 @@
   input  logic        rec_out_ready,
   output logic [63:0] rec_out_data,
   output logic        record_done,
-  output logic        record_clipped
+  output logic        record_clipped,
+  output logic        record_stalled
 );
 
   logic [1:0]  held_q;
@@ -65,6 +66,9 @@
   assign output_room = (held_q != 2'd3);
   assign record_done = record_done_q;
 
+  // A beat offered and held back, as sampled on the last edge (release 1.7)
+  assign record_stalled = valid_seen_q && !ready_q;
+
   // Clipped records (release 1.4)
   // The clipped bit of the status (beat 0, bit 12) is seen one edge late as the
   // transfer is, kept when beat 0 is sent, and counted with the record when its
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -25,6 +25,7 @@
   input  logic         descriptors_inc,
   input  logic         records_inc,
   input  logic         clipped_records_inc,
+  input  logic         record_stalled,
   input  logic [1:0]   dropped_hits_inc,
   input  logic         protocol_errors_inc,
   input  logic         marker_mismatches_inc,
@@ -372,10 +373,12 @@
     .count     (clipped_records_count)
   );
 
-  // Metal revision, 0x00 in the base layers; a metal-only change sets a bit by moving its
-  // connection from the tie-low to the tie-high beside it (revision_bit)
+  // Metal revision, 0x00 in the base layers and 0x01 after release 1.7's metal-only change,
+  // which moved bit 0 from its tie-low to the tie-high beside it (revision_bit)
   for (genvar i = 0; i < 8; i++) begin : gen_revision
-    revision_bit u_bit (
+    revision_bit #(
+      .VALUE (i == 0)
+    ) u_bit (
       .value (revision[i])
     );
   end
@@ -390,6 +393,7 @@
         read_value[3:0]  = engine_drained;
         read_value[4]    = event_sealed;
         read_value[5]    = writer_aligned;
+        read_value[6]    = record_stalled;
         read_value[15:8] = event_sealed ? event_number : 8'd0;
         read_value[31:24] = revision;
       end
diff -ruN a/rtl/top/revision_bit.sv b/rtl/top/revision_bit.sv
--- a/rtl/top/revision_bit.sv
+++ b/rtl/top/revision_bit.sv
@@ -1,20 +1,26 @@
 // One bit of the metal revision (STATUS bits 31:24)
-// A tie-high and a tie-low cell stand side by side, and the bit is taken from the tie-low. A
-// metal-only change sets the bit by moving that one connection from the tie-low's output to the
-// tie-high's, with no cell added, removed or moved. Both cells are kept through synthesis, and
-// the layout places the eight bits as a group beside the register file.
-module revision_bit (
+// A tie-high and a tie-low cell stand side by side, and the bit is taken from the one that
+// VALUE names. A metal-only change sets the bit by moving that one connection from the
+// tie-low's output to the tie-high's, with no cell added, removed or moved. Both cells are
+// kept through synthesis, and the layout places the eight bits as a group beside the
+// register file.
+module revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
   output logic value
 );
 
-  logic high_unused;
+  logic high;
+  logic low;
 
   (* keep *) sg13g2_tiehi u_high (
-    .L_HI (high_unused)
+    .L_HI (high)
   );
 
   (* keep *) sg13g2_tielo u_low (
-    .L_LO (value)
+    .L_LO (low)
   );
 
+  assign value = VALUE ? high : low;
+
 endmodule
diff -ruN a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -24,6 +24,7 @@
   input  logic         descriptors_inc,
   input  logic         records_inc,
   input  logic         clipped_records_inc,
+  input  logic         record_stalled,
   input  logic [1:0]   dropped_hits_inc,
   input  logic         protocol_errors_inc,
   input  logic         marker_mismatches_inc,
@@ -172,6 +173,7 @@
     .descriptors_inc       (descriptors_inc),
     .records_inc           (records_inc),
     .clipped_records_inc   (clipped_records_inc),
+    .record_stalled        (record_stalled),
     .dropped_hits_inc      (dropped_hits_inc),
     .protocol_errors_inc   (protocol_errors_inc),
     .marker_mismatches_inc (marker_mismatches_inc),
diff -ruN a/rtl/top/roif_top.sv b/rtl/top/roif_top.sv
--- a/rtl/top/roif_top.sv
+++ b/rtl/top/roif_top.sv
@@ -52,6 +52,7 @@
   logic         descriptors_inc;
   logic         records_inc;
   logic         clipped_records_inc;
+  logic         record_stalled;
   logic [1:0]   dropped_hits_inc;
   logic         protocol_errors_inc;
   logic         marker_mismatches_inc;
@@ -199,7 +200,8 @@
     .rec_out_ready     (rec_out_ready),
     .rec_out_data      (rec_out_data),
     .record_done       (records_inc),
-    .record_clipped    (clipped_records_inc)
+    .record_clipped    (clipped_records_inc),
+    .record_stalled    (record_stalled)
   );
 
   ring_node u_ring (
@@ -221,6 +223,7 @@
     .descriptors_inc       (descriptors_inc),
     .records_inc           (records_inc),
     .clipped_records_inc   (clipped_records_inc),
+    .record_stalled        (record_stalled),
     .dropped_hits_inc      (dropped_hits_inc),
     .protocol_errors_inc   (protocol_errors_inc),
     .marker_mismatches_inc (marker_mismatches_inc),

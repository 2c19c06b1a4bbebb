Wrong CLIPPED_RECORDS counter for the bench's new checks: it is cleared by the ring reset as well as the core reset.
Applied with patch -p1 to a copy of the sources, and the top's bench must fail on it.

diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -364,13 +364,15 @@
     .count     (discarded_words_count)
   );
 
-  event_counter u_clipped_records (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .test_mode (test_mode),
-    .step      (clipped_records_inc),
-    .count     (clipped_records_count)
-  );
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clipped_records_count <= 16'd0;
+    end else if (ring_reset_seen) begin
+      clipped_records_count <= 16'd0;
+    end else if (clipped_records_inc) begin
+      clipped_records_count <= clipped_records_count + 16'd1;
+    end
+  end
 
   // Metal revision, 0x02 in release 1.8's base layers (revision_bit)
   for (genvar i = 0; i < 8; i++) begin : gen_revision

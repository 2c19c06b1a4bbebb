Wrong CLIPPED_RECORDS counter for the bench's new checks: it is cleared only while the ring reset pin is low as well, so a core reset alone keeps its count.
Applied with patch -p1 to a copy of the sources, and the top's bench must fail on it.

--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -365,7 +365,7 @@
 
   event_counter u_clipped_records (
     .clk       (clk),
-    .rst_n     (core_rst_n),
+    .rst_n     (core_rst_n || roif_top.ring_rst_n),
     .test_mode (test_mode),
     .step      (clipped_records_inc),
     .count     (clipped_records_count)

diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -373,11 +373,11 @@
     .count     (clipped_records_count)
   );
 
-  // Metal revision, 0x00 in the base layers and 0x01 after release 1.7's metal-only change,
-  // which moved bit 0 from its tie-low to the tie-high beside it (revision_bit)
+  // Metal revision, 0x02 after release 1.8's metal-only change, which moved bit 0 back to
+  // its tie-low and bit 1 from its tie-low to the tie-high beside it (revision_bit)
   for (genvar i = 0; i < 8; i++) begin : gen_revision
     revision_bit #(
-      .VALUE (i == 0)
+      .VALUE (i == 1)
     ) u_bit (
       .value (revision[i])
     );
diff -ruN a/rtl/top/reset_control.sv b/rtl/top/reset_control.sv
--- a/rtl/top/reset_control.sv
+++ b/rtl/top/reset_control.sv
@@ -27,12 +27,11 @@
   );
 
   // Engine copy, one clk edge behind the core reset
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      engine_reset_release <= 1'b0;
-    end else begin
-      engine_reset_release <= 1'b1;
-    end
+  // It takes the core reset on a clk edge, also when the pin falls, because the engines'
+  // registers drive the pattern tables' inputs: a clear between edges would move them inside
+  // the macros' setup and hold windows, and the tables outlive the reset.
+  always_ff @(posedge clk) begin
+    engine_reset_release <= core_rst_n;
   end
 
   assign engine_rst_n = test_mode ? rst_n : engine_reset_release;

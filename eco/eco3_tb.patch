diff -ruN a/tb/roif_tb_pkg.sv b/tb/roif_tb_pkg.sv
--- a/tb/roif_tb_pkg.sv
+++ b/tb/roif_tb_pkg.sv
@@ -23,9 +23,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h524F_4946;
 
-  // STATUS fields of release 1.7
+  // STATUS fields of release 1.8
   localparam int         RECORD_STALLED_BIT = 6;
-  localparam logic [7:0] REVISION_VALUE     = 8'h01;
+  localparam logic [7:0] REVISION_VALUE     = 8'h02;
 
   // Ring commands and response status
   localparam logic [7:0] COMMAND_READ  = 8'h10;

Wrong CLIPPED_RECORDS counter for the bench's new checks: it counts a clipped record when its beat 0 is taken.
Applied with patch -p1 to a copy of the sources, and the top's bench must fail on it.

diff -ruN a/rtl/top/record_output.sv b/rtl/top/record_output.sv
--- a/rtl/top/record_output.sv
+++ b/rtl/top/record_output.sv
@@ -79,7 +79,7 @@
       if (sent && !last_seen_q) begin
         clipped_q <= clip_seen_q;
       end
-      record_clipped_q <= sent && last_seen_q && clipped_q;
+      record_clipped_q <= sent && !last_seen_q && clip_seen_q;
     end
   end
 

Wrong CLIPPED_RECORDS counter for the bench's new checks: it also counts every cycle in which a beat of a clipped record waits at rec_out.
Applied with patch -p1 to a copy of the sources, and the top's bench must fail on it.

diff -ruN a/rtl/top/record_output.sv b/rtl/top/record_output.sv
--- a/rtl/top/record_output.sv
+++ b/rtl/top/record_output.sv
@@ -79,7 +79,8 @@
       if (sent && !last_seen_q) begin
         clipped_q <= clip_seen_q;
       end
-      record_clipped_q <= sent && last_seen_q && clipped_q;
+      record_clipped_q <= (sent && last_seen_q && clipped_q)
+                          || (valid_seen_q && !ready_q && (last_seen_q ? clipped_q : clip_seen_q));
     end
   end
 

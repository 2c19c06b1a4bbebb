--- a/model/roif_model.py
+++ b/model/roif_model.py
@@ -22,6 +22,7 @@
     "MARKER_MISMATCHES",
     "STALE_DESCRIPTORS",
     "DISCARDED_WORDS",
+    "CLIPPED_RECORDS",
 )
 
 
@@ -336,6 +337,8 @@
         release()
 
     counters["RECORDS"] = len(result.records)
+    counters["CLIPPED_RECORDS"] = sum(
+        1 for beat0, _ in result.records if (beat0 >> 12) & STATUS_CLIPPED)
     counters["DROPPED_HITS"] = writer.dropped_hits
     counters["MARKER_MISMATCHES"] = writer.marker_mismatches
     counters["DISCARDED_WORDS"] = writer.discarded_words
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -161,6 +161,7 @@
     assert counters["PROTOCOL_ERRORS"] == 1
     assert counters["STALE_DESCRIPTORS"] == 1
     assert counters["RECORDS"] == 4
+    assert counters["CLIPPED_RECORDS"] == 1
 
 
 def test_unequal_markers():
@@ -213,6 +214,7 @@
     statuses = [model.unpack_record(*record)["status"] for record in result.records]
     assert statuses == [model.STATUS_CLIPPED | model.STATUS_OVERFLOW, 0]
     assert result.counters["DROPPED_HITS"] == 3
+    assert result.counters["CLIPPED_RECORDS"] == 1
 
 
 def test_descriptor_after_last():

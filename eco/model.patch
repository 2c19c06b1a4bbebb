diff -ruN a/model/roif_model.py b/model/roif_model.py
--- a/model/roif_model.py
+++ b/model/roif_model.py
@@ -13,9 +13,10 @@
 STATUS_STALE = 4
 STATUS_OVERFLOW = 8
 
-# Metal revision: STATUS bits 31:24, 0x00 in the base layers of release 1.6. A metal-only
-# change sets a bit by moving its connection from a tie-low cell to the tie-high beside it.
-REVISION = 0x00
+# Metal revision: STATUS bits 31:24, 0x00 in the base layers of release 1.6 and 0x01 after
+# the metal-only change of release 1.7. A metal-only change sets a bit by moving its
+# connection from a tie-low cell to the tie-high beside it.
+REVISION = 0x01
 
 COUNTER_NAMES = (
     "EVENTS",
@@ -263,10 +264,12 @@
 # Registers
 
 def status_word(engine_drained, event_sealed, writer_aligned, event_number,
-                revision=REVISION):
+                revision=REVISION, record_stalled=False):
     """The STATUS register (0x02): drained engines in bits 3:0, EVENT_SEALED in 4,
-    WRITER_ALIGNED in 5, the sealed event's number in 15:8 and REVISION in 31:24."""
+    WRITER_ALIGNED in 5, RECORD_STALLED in 6, the sealed event's number in 15:8 and
+    REVISION in 31:24."""
     word = (engine_drained & 0xF) | (int(event_sealed) << 4) | (int(writer_aligned) << 5)
+    word |= int(record_stalled) << 6
     if event_sealed:
         word |= (event_number & 0xFF) << 8
     return word | ((revision & 0xFF) << 24)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -239,11 +239,12 @@
 
 
 def test_status_word():
-    # The ring node bench's two STATUS reads, and the revision field of the base
-    assert model.status_word(0b1010, False, True, 0x3C) == 0x0000002A
-    assert model.status_word(0b1010, True, True, 0x3C) == 0x00003C3A
-    assert model.REVISION == 0x00
-    assert model.status_word(0, False, False, 0, revision=0x01) == 0x01000000
+    # The ring node bench's two STATUS reads, the revision field of release 1.7 and its stall bit
+    assert model.status_word(0b1010, False, True, 0x3C) == 0x0100002A
+    assert model.status_word(0b1010, True, True, 0x3C) == 0x01003C3A
+    assert model.REVISION == 0x01
+    assert model.status_word(0, False, False, 0, revision=0x00) == 0x00000000
+    assert model.status_word(0, False, False, 0, record_stalled=True) == 0x01000040
 
 
 def main():

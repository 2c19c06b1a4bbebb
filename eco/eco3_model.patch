diff -ruN a/model/roif_model.py b/model/roif_model.py
--- a/model/roif_model.py
+++ b/model/roif_model.py
@@ -13,10 +13,10 @@
 STATUS_STALE = 4
 STATUS_OVERFLOW = 8
 
-# Metal revision: STATUS bits 31:24, 0x00 in the base layers of release 1.6 and 0x01 after
-# the metal-only change of release 1.7. A metal-only change sets a bit by moving its
-# connection from a tie-low cell to the tie-high beside it.
-REVISION = 0x01
+# Metal revision: STATUS bits 31:24, 0x00 in the base layers of release 1.6, 0x01 after the
+# metal-only change of release 1.7 and 0x02 after that of release 1.8. A metal-only change
+# sets a bit by moving its connection between a tie-low cell and the tie-high beside it.
+REVISION = 0x02
 
 COUNTER_NAMES = (
     "EVENTS",
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -239,12 +239,12 @@
 
 
 def test_status_word():
-    # The ring node bench's two STATUS reads, the revision field of release 1.7 and its stall bit
-    assert model.status_word(0b1010, False, True, 0x3C) == 0x0100002A
-    assert model.status_word(0b1010, True, True, 0x3C) == 0x01003C3A
-    assert model.REVISION == 0x01
+    # The ring node bench's two STATUS reads, the revision field of release 1.8 and the stall bit
+    assert model.status_word(0b1010, False, True, 0x3C) == 0x0200002A
+    assert model.status_word(0b1010, True, True, 0x3C) == 0x02003C3A
+    assert model.REVISION == 0x02
     assert model.status_word(0, False, False, 0, revision=0x00) == 0x00000000
-    assert model.status_word(0, False, False, 0, record_stalled=True) == 0x01000040
+    assert model.status_word(0, False, False, 0, record_stalled=True) == 0x02000040
 
 
 def main():

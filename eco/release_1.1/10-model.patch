Model of release 1.1: a delay above 4096 sets 4096

--- a/model/ttd_model.py
+++ b/model/ttd_model.py
@@ -107,9 +107,8 @@
             continue
         block = block_of(index, start) + ahead
         if kind == TYPE_DELAY:
-            delay = word & 0x1FFF
-            if delay <= MAX_DELAY:
-                delays.append(Change(index, header_channels(word), block, delay))
+            delay = min(word & 0x1FFF, MAX_DELAY)
+            delays.append(Change(index, header_channels(word), block, delay))
         else:
             pages.append(Change(index, header_channels(word), block, word & 3))
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -84,8 +84,9 @@
         "Page 1 active from block 6, channel 3 on page 2 from block 33, all on page 2 from block 35.",
         "Delay 1000 for all channels from block 10.",
         "Channel 1: delay 0 for block 16 sent after 4096 for block 17, both pending at once.",
-        "Same block twice: all 2000 then channel 3 3333 for block 23, channel 0 500 then all 777 for block 24.",
-        "Ignored delay headers: delay 5000 and ahead 0.",
+        "Same block more than once: all 2000, channel 3 3333 and then all 5000 for block 23, "
+        "channel 0 500 then all 777 for block 24.",
+        "Delay 5000 for block 23, taken as 4096, and a delay header with ahead 0, ignored.",
         "Channel 2 queue full: 300 for block 31 and 600 for block 32 pending, 900 for block 30 dropped.",
         "Packets for other tiles, unknown types, a coefficient data word shaped like a delay header.",
         "A coefficient header without a data word, dropped.",

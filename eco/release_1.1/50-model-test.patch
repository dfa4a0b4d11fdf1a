--- a/tests/unit/test_model.py	2026-12-24 03:10:02.546530035 +0000
+++ b/tests/unit/test_model.py	2026-12-24 03:10:18.613203470 +0000
@@ -212,11 +212,12 @@
         put_packet(self.slots, self.slot(1, 3), 0x10231000)
         put_packet(self.slots, self.slot(1, 4), 0x10220000)
 
-        # ahead 0 and delay 5000, both ignored
+        # ahead 0 ignored, and delay 5000 for all channels set to 4096
         put_packet(self.slots, self.slot(8, 1), 0x108004D2)
         put_packet(self.slots, self.slot(8, 2), 0x10811388)
 
-        # same block twice, in both orders
+        # same block twice, in both orders; the 4096 for block 9 holds one entry of every queue, so the
+        # changes for block 11 find the queues full and are dropped
         put_packet(self.slots, self.slot(8, 3), 0x108207D0)
         put_packet(self.slots, self.slot(8, 4), 0x10620D05)
         put_packet(self.slots, self.slot(8, 5), 0x100301F4)
@@ -235,10 +236,10 @@
         model = TileModel(self.slots, unit_table())
         delays = [[model.delays[channel][block] for block in range(28)] for channel in range(4)]
         self.assertEqual(delays[1][2:6], [{0}, {0}, {4096}, {4096}])
-        self.assertEqual([delays[channel][9] for channel in range(4)], [{0}, {4096}, {0}, {0}])
+        self.assertEqual([delays[channel][9] for channel in range(4)], [{4096}] * 4)
         self.assertEqual([delays[channel][10] for channel in range(4)], [{2000}, {2000}, {2000}, {3333}])
-        self.assertEqual([delays[channel][11] for channel in range(4)], [{777}] * 4)
-        self.assertEqual(delays[2][16:20], [{777}, {777}, {300}, {600}])
+        self.assertEqual([delays[channel][11] for channel in range(4)], [{2000}, {2000}, {2000}, {3333}])
+        self.assertEqual(delays[2][16:20], [{2000}, {2000}, {300}, {600}])
         self.assertEqual(delays[0][21:24], [{100}, {200}, {200, 300}])
         self.assertIsNotNone(model.beams[22])
         self.assertIsNone(model.beams[23])

diff -ruN a/tb/ttd_tb_model.svh b/tb/ttd_tb_model.svh
--- a/tb/ttd_tb_model.svh
+++ b/tb/ttd_tb_model.svh
@@ -35,6 +35,7 @@
   int clip_low;
   int packets_seen;
   int changes_dropped;
+  int changes_clamped;
   int collision_frames;
   int collision_old;
   int collision_new;
@@ -63,6 +64,7 @@
     clip_low = 0;
     packets_seen = 0;
     changes_dropped = 0;
+    changes_clamped = 0;
     collision_frames = 0;
     collision_old = 0;
     collision_new = 0;
@@ -192,6 +194,7 @@
     int block;
     int value;
     bit page_field;
+    bit clamped;
 
     status = accepting(e, s);
     if (status == 0) return;
@@ -202,10 +205,16 @@
     if (word[20:16] == 5'd0) return;
     page_field = word[31:28] == 4'(TYPE_PAGE);
     value = page_field ? int'(word[1:0]) : int'(word[12:0]);
-    if (!page_field && value > 4096) return;
+
+    // Clamp delays above 16 samples
+    clamped = !page_field && value > MAX_DELAY;
+    if (clamped) value = MAX_DELAY;
+
     block = (s - e.origin) / BLOCK + int'(word[20:16]);
     for (int c = 0; c < CHANNELS; c++) begin
-      if (word[23] || int'(word[22:21]) == c) queue_insert(e, page_field, c, block, value, s);
+      if (!word[23] && int'(word[22:21]) != c) continue;
+      if (clamped) changes_clamped++;
+      queue_insert(e, page_field, c, block, value, s);
     end
   endfunction
 
diff -ruN a/tb/ttd_tb_pkg.sv b/tb/ttd_tb_pkg.sv
--- a/tb/ttd_tb_pkg.sv
+++ b/tb/ttd_tb_pkg.sv
@@ -12,6 +12,7 @@
   localparam int MASK = RING - 1;
   localparam int ADDRESSES = CHANNELS * 256;
   localparam int CANDIDATES = 32;
+  localparam int MAX_DELAY = 4096;
   localparam real PI = 3.14159265358979323846;
 
   // Allowed beam error per component in LSB, derived in the verification chapter
diff -ruN a/tb/ttd_tile_tb.sv b/tb/ttd_tile_tb.sv
--- a/tb/ttd_tile_tb.sv
+++ b/tb/ttd_tile_tb.sv
@@ -365,6 +365,9 @@
     int re;
     int im;
     int channel;
+    int block;
+    int base_delays[4] = '{2500, 900, 3300, 100};
+    int large_delays[4] = '{4096, 4097, 6000, 8191};
 
     setup_clocks(1'b0, 1.0);
     initial_reset(300.0);
@@ -381,7 +384,7 @@
     traffic.schedule_packet(base + 14, header(TYPE_DELAY, 2, 1'b1, 0, 1, 100));
     wait_framed();
     origin = model.current().origin;
-    watchdog_ns = $realtime + 40 * BLOCK * 11.25 * 2.0;
+    watchdog_ns = $realtime + 60 * BLOCK * 11.25 * 2.0;
     bench_report::note($sformatf("framing started at slot %0d", origin));
 
     // Four pages for all channels, then a few channel writes
@@ -418,7 +421,7 @@
     traffic.schedule_packet(slot + 10, header(9, 5, 1'b1, 0, 2, 66));
     traffic.schedule_packet(slot + 12, header(TYPE_COEF, 0, 1'b1, 0, 0, 1));
 
-    // Ignored: ahead 0 and delays above 4096
+    // Ahead 0 ignored. Delays above 4096 clamp and replace the entries for block 20, channel 3's too
     slot = origin + 18 * BLOCK + 30;
     traffic.schedule_packet(slot, header(TYPE_DELAY, 0, 1'b1, 0, 0, 2000));
     traffic.schedule_packet(slot + 2, header(TYPE_DELAY, 0, 1'b1, 0, 2, 4097));
@@ -446,6 +449,25 @@
                                 header(TYPE_PAGE, 0, channel == 4, channel % 4, 1, random.range(0, 3)));
     end
 
+    // Delays from 4096 up in one channel each, from an all-channel delay of 1800 in block 34
+    traffic.schedule_packet(origin + 33 * BLOCK + 20, header(TYPE_DELAY, 0, 1'b1, 0, 1, 1800));
+    for (int c = 0; c < CHANNELS; c++)
+      traffic.schedule_packet(origin + 33 * BLOCK + 24 + 2 * c, header(TYPE_DELAY, 0, 1'b0, c, 2 + c, large_delays[c]));
+
+    // The same values in all channels, each two blocks after a delay in range
+    for (int k = 0; k < 4; k++) begin
+      block = 41 + 4 * k;
+      traffic.schedule_packet(origin + (block - 1) * BLOCK + 30, header(TYPE_DELAY, 0, 1'b1, 0, 1, base_delays[k]));
+      traffic.schedule_packet(origin + block * BLOCK + 30, header(TYPE_DELAY, 0, 1'b1, 0, 2, large_delays[k]));
+    end
+
+    // Channel packet after an all-channel one for block 55: channel 3 keeps 0, the others clamp
+    traffic.schedule_packet(origin + 53 * BLOCK + 34, header(TYPE_DELAY, 0, 1'b0, 3, 2, 0));
+
+    // Not for this tile, and ahead 0, while block 49 runs at delay 3300
+    traffic.schedule_packet(origin + 49 * BLOCK + 10, header(TYPE_DELAY, 3, 1'b1, 0, 1, 8191));
+    traffic.schedule_packet(origin + 49 * BLOCK + 14, header(TYPE_DELAY, 0, 1'b1, 0, 0, 6000));
+
     run_to(origin + 14 * BLOCK);
     bench_report::note("pages loaded, two delay changes pending");
     run_to(origin + 22 * BLOCK);
@@ -455,6 +477,14 @@
                                  model.packets_seen, model.changes_dropped));
     if (model.changes_dropped != 5)
       bench_report::error($sformatf("the model dropped %0d channel changes, the run plans five", model.changes_dropped));
+
+    run_to(origin + 40 * BLOCK + LATENCY + 2);
+    bench_report::note("delays 4096, 4097, 6000 and 8191 checked in channels 0 to 3 alone, blocks 35 to 38");
+    run_to(origin + 57 * BLOCK + LATENCY + 2);
+    bench_report::note("delays 4096, 4097, 6000 and 8191 checked in all channels, blocks 43 to 56");
+    bench_report::note($sformatf("%0d channel changes clamped to 4096 by the queue model", model.changes_clamped));
+    if (model.changes_clamped != 23)
+      bench_report::error($sformatf("the model clamped %0d channel changes, the run plans 23", model.changes_clamped));
   endtask
 
   task automatic test_coef_collision();

diff -ruN a/tests/unit/packet_parser_test.sv b/tests/unit/packet_parser_test.sv
--- a/tests/unit/packet_parser_test.sv
+++ b/tests/unit/packet_parser_test.sv
@@ -17,6 +17,7 @@
   logic [44:0] expected [$];
   int          errors = 0;
   int          checked = 0;
+  int          large_delays [4] = '{4096, 4097, 6000, 8191};
 
   ttd_packet_parser u_dut (
     .clk           (clk),
@@ -106,6 +107,7 @@
     // Delay and page limits
     expected.push_back(change(2, 1, 0, 3, 32'd2));
     slot(header(2, 0, 1, 0, 3, 2), 1'b1);
+    expected.push_back(change(1, 0, 0, 2, 32'd4096));
     slot(header(1, 0, 0, 0, 2, 4097), 1'b1);
     expected.push_back(change(1, 0, 3, 2, 32'd4096));
     slot(header(1, 0, 0, 3, 2, 4096), 1'b1);
@@ -117,6 +119,25 @@
     slot(header(1, 0, 0, 1, 31, 0), 1'b1);
     drain("limits");
 
+    // Clamp delays above 4096, in one channel and in all
+    for (int index = 0; index < 4; index++) begin
+      expected.push_back(change(1, 0, 3 - index, 1 + index, 32'd4096));
+      slot(header(1, 0, 0, 3 - index, 1 + index, large_delays[index]), 1'b1);
+      drain($sformatf("delay %0d in channel %0d", large_delays[index], 3 - index));
+      expected.push_back(change(1, 1, 0, 31 - index, 32'd4096));
+      slot(header(1, 0, 1, 0, 31 - index, large_delays[index]), 1'b1);
+      drain($sformatf("delay %0d in all channels", large_delays[index]));
+    end
+
+    // Keep the other delay rules for large values
+    expected.push_back(change(1, 1, 0, 9, 32'd4095));
+    slot(header(1, 0, 1, 0, 9, 4095), 1'b1);
+    slot(header(1, 0, 1, 0, 0, 8191), 1'b1);
+    slot(header(1, 2, 0, 1, 3, 6000), 1'b1);
+    expected.push_back(change(1, 0, 2, 5, 32'd4096));
+    slot(header(1, 0, 0, 2, 5, 8191), 1'b1);
+    drain("large delays with ahead 0 or another hop");
+
     // Coefficient write and its data word
     expected.push_back(change(3, 0, 1, 8'h85, 32'h12345678));
     slot(header(3, 0, 0, 1, 0, 16'h0085), 1'b1);

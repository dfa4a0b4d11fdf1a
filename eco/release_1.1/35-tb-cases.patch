Testbench of release 1.1: the folder of the cases from +cases

--- a/tb/ttd_tb_vectors.svh	2026-12-24 05:37:18.948140011 +0000
+++ b/tb/ttd_tb_vectors.svh	2026-12-24 05:37:19.126482349 +0000
@@ -91,8 +91,12 @@
   function int load();
     int stim_lines;
     int exp_lines;
-    stim_lines = read_file({"tests/cases/", name, ".stim.hex"}, 42, 1'b0);
-    exp_lines = read_file({"tests/cases/", name, ".exp.hex"}, 9, 1'b1);
+    string folder;
+    // The sign-off command runs the bench from the project's root, where the cases of release 1.1
+    // lie in the patched copy, so +cases can name their folder.
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    stim_lines = read_file({folder, "/", name, ".stim.hex"}, 42, 1'b0);
+    exp_lines = read_file({folder, "/", name, ".exp.hex"}, 9, 1'b1);
     if (stim_lines <= 0 || exp_lines <= 0) return -1;
     if (stim_lines != exp_lines) begin
       bench_report::error($sformatf("%s: %0d stimulus lines against %0d expected lines", name, stim_lines, exp_lines));

--- a/tb/lro_tile_tb.sv
+++ b/tb/lro_tile_tb.sv
@@ -1673,8 +1673,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", extra_seed))
       extra_seed = 0;
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
+    $readmemh({"build/eco/src/tests/cases/", test_name, ".stim.hex"}, stim);
+    $readmemh({"build/eco/src/tests/cases/", test_name, ".expect.hex"}, expect_words);
     if (stim[0] === 32'hx || stim[0] == 0 || expect_words[0] === 32'hx) begin
       $display("ERROR: no case files for test %s", test_name);
       $display("BENCH FAIL");

diff -ruN a/tests/four_pipe/arles_l2t_four_tb.sv b/tests/four_pipe/arles_l2t_four_tb.sv
--- a/tests/four_pipe/arles_l2t_four_tb.sv
+++ b/tests/four_pipe/arles_l2t_four_tb.sv
@@ -594,6 +594,7 @@
       keys.push_back(key_pool[random_below(key_pool.size())]);
     compare_mirrors(keys);
     expect_all(REG_MIRROR_ERRORS, 0, "MIRROR_ERRORS");
+    expect_all(REG_STATUS, 1, "STATUS with no error flag");
     $display("four pipes: %0d words sent, %0d entries, %0d lookups compared", words_out[0] + words_out[1] +
              words_out[2] + words_out[3], keys.size() - 500, lookups_checked);
     $display("stamp lag at transfer, cycles since the first release: %0d %0d %0d %0d", stamp_lag_low[0],
@@ -620,6 +621,7 @@
     drain();
     compare_mirrors(keys);
     expect_all(REG_MIRROR_ERRORS, 0, "MIRROR_ERRORS after the reset");
+    expect_all(REG_STATUS, 1, "STATUS with no error flag after the reset");
     for (int pipe = 0; pipe < PIPES; pipe++) begin
       reg_access(pipe, 0, REG_LEARNS, 32'h0, value);
       if (pipe == 0 && value != 4)

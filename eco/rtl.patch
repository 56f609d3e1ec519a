--- a/rtl/lro_ctx_update.sv
+++ b/rtl/lro_ctx_update.sv
@@ -727,7 +727,9 @@
         key_groups[g] <= key_read_data[g*14 +: 14] == hq_key[g*14 +: 14];
       end
       ack_equal <= key_read_data[K_ACK +: 32] == hq_ack;
-      window_equal <= key_read_data[K_WINDOW +: 16] == hq_window;
+      // The ECO's ECN and PSH compare shares the window's register, so rule 5 takes it with no new flop.
+      window_equal <= key_read_data[K_WINDOW +: 16] == hq_window && key_read_data[K_ECN +: 2] == hq_ecn
+                      && key_read_data[K_PSH] == hq_flags[3];
     end
   end
 

diff --git a/rtl/xsa_ingress.sv b/rtl/xsa_ingress.sv
index 56bfeb4..e8e82bf 100644
--- a/rtl/xsa_ingress.sv
+++ b/rtl/xsa_ingress.sv
@@ -218,8 +218,11 @@ module xsa_ingress (
   assign flush = store_query & (index[0] | head_last | query_final);
   assign queue_push = place | end_query;
 
+  // A reserved packet of one beat flags the next query window, as an ignored
+  // configuration word does.
   assign pending_set = take & ((is_query & query_stale)
-                             | (is_config & (~head_last | ~config_ok)));
+                             | (is_config & (~head_last | ~config_ok))
+                             | (is_reserved & head_last));
   assign kv_error_set = take & ((is_kv & (kv_stale | (kv_current & kv_duplicate)))
                               | (kv_beat & (index[7] | (head_last & (index < 8'd127)))));
 

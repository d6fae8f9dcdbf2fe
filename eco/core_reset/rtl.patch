diff -ruN a/rtl/tpc_put_scheduler.sv b/rtl/tpc_put_scheduler.sv
--- a/rtl/tpc_put_scheduler.sv
+++ b/rtl/tpc_put_scheduler.sv
@@ -51,7 +51,11 @@
   // descriptor waits one cycle for a fresh compare. Events only raise a
   // count.
   assign eligible   = armed & reached_q & ~stale;
-  assign resources  = credit_available & queue_free & enable;
+
+  // The credit counter leaves a core reset two edges before the units do,
+  // and may already hold a fresh credit. No put fires until the units have
+  // been cleared, so that credit is never spent on a put the reset drops.
+  assign resources  = credit_available & queue_free & enable & unit_rst_n;
   assign after_last = 8'hfe << last_q;
   assign candidates = |(eligible & after_last) ? (eligible & after_last) : eligible;
 

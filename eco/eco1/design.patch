--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/tpc_header_queue.sv",
     "rtl/tpc_inflight_queue.sv",
     "rtl/tpc_merger.sv",
+    "rtl/tpc_completion.sv",
     "rtl/tpc_put_scheduler.sv",
     "rtl/tpc_registers.sv",
     "rtl/tpc_request_port.sv",

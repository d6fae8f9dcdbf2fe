--- a/tb/creeper_tpc_tb.sv
+++ b/tb/creeper_tpc_tb.sv
@@ -2941,6 +2941,123 @@
     check_registers();
   endtask
 
+  // Core resets in a burst of fires
+  // The eight posts are taken first and one event word completes them all, so the burst starts
+  // at a known edge and no post is still waiting on the north port when a reset meets it.
+  task automatic arm_burst();
+    int limit;
+    credit_budget = -1;
+    wait_quiet(2000);
+    limit = edge_number + 400;
+    while (credits_since_reset - requests_since_reset < CREDIT_CAP && edge_number < limit)
+      cycles(1);
+    checks++;
+    if (credits_since_reset - requests_since_reset < CREDIT_CAP)
+      fail("transport credits not back to 64 before the burst");
+    for (int d = 0; d < 8; d++)
+      post(d, 1, d, 1'b1, 1'b0);
+    while (post_offer < post_count)
+      cycles(1);
+    cycles(4);
+  endtask
+
+  // A core reset of length edges at offset edges after the burst's event, with returned
+  // credits from the first edge after it
+  task automatic reset_fire_case(input int offset, input int length, input int returned);
+    int event_edge;
+    int edge_at;
+    int sent_before;
+    int p;
+    logic [31:0] data;
+    string outcome;
+
+    arm_burst();
+
+    // Event, reset and credits
+    // The transport's budget is already spent, so it returns exactly the given number of credits,
+    // one an edge, once the reset has cleared its count.
+    credit_budget = returned;
+    event_edge = edge_number + 4;
+    add_event(8'hFF, event_edge);
+    core_reset(4 + offset, length);
+    while (edge_number < reset_until_edge)
+      cycles(1);
+    checks++;
+    if (credits_since_reset != 1)
+      fail("bench: no credit returned at the first edge after the core reset");
+    wait_ready();
+
+    // Registers after the reset
+    apb_read(REG_CREDITS, data);
+    checks++;
+    if (data !== 32'(credits_since_reset - requests_since_reset))
+      fail($sformatf("CREDITS after a %0d-edge core reset at event edge + %0d: expected %0d, read %0d", length,
+                     offset, credits_since_reset - requests_since_reset, data));
+    apb_expect(REG_FIRED, 32'd0, "FIRED after a core reset in a burst of fires");
+    apb_expect(REG_QUEUE, 32'd0, "QUEUE after a core reset in a burst of fires");
+
+    // Put after the readys are back
+    set_enable(1'b1);
+    sent_before = puts_completed;
+    edge_at = edge_number + 4;
+    p = new_post(0, 0, 15, 1'b1, 1'b0, edge_at);
+    check_fire_latency(edge_at, $sformatf("a post following a core reset at event edge + %0d", offset));
+    wait_quiet(2000);
+    checks++;
+    if (post_taken_edge[p] != edge_at || !post_fired[p] || puts_completed != sent_before + 1)
+      fail($sformatf("post %0d after a %0d-edge reset at event edge + %0d: offered at edge %0d, taken at %0d, %0d puts sent",
+                     p, length, offset, edge_at, post_taken_edge[p], puts_completed - sent_before));
+    if (post_fired[p])
+      apb_expect(REG_CREDITS, 32'(credits_since_reset - requests_since_reset), "CREDITS after the put");
+    outcome = post_fired[p] ? "put sent" : "no put fired";
+    $display("reset_fire: reset of %0d edge(s) at event edge + %0d, %0d credit(s) returned: CREDITS read %0d, %s",
+             length, offset, returned, data, outcome);
+  endtask
+
+  task automatic test_reset_fire();
+    int event_edge;
+    int first_request;
+    int last_request;
+    int p;
+    dma_latency = 16;
+    set_enable(1'b1);
+
+    // Burst without a reset
+    arm_burst();
+    expect_round_robin(8'hFF);
+    event_edge = edge_number + 4;
+    add_event(8'hFF, event_edge);
+    wait_quiet(2000);
+    check_order_done();
+    check_fired();
+    first_request = watchdog_edges;
+    last_request = 0;
+    for (int i = 1; i <= 8; i++) begin
+      p = post_count - i;
+      if (post_request_edge[p] >= 0 && post_request_edge[p] < first_request)
+        first_request = post_request_edge[p];
+      if (post_request_edge[p] > last_request)
+        last_request = post_request_edge[p];
+    end
+    $display("reset_fire: event at edge %0d, requests at event edge + %0d to + %0d", event_edge,
+             first_request - event_edge, last_request - event_edge);
+
+    // One-edge resets from the event's edge to just after the last request
+    // At offset 0 the event word is not taken at the reset edge and waits on the north port until
+    // evt_ready rises, when no descriptor is armed.
+    for (int offset = 0; offset <= last_request - event_edge + 1; offset++)
+      reset_fire_case(offset, 1, 1);
+
+    // 64 credits, and a two-edge reset
+    reset_fire_case(first_request - event_edge - 1, 1, CREDIT_CAP);
+    reset_fire_case(first_request - event_edge - 1, 2, 1);
+
+    credit_budget = -1;
+    wait_quiet(2000);
+    check_fired();
+    check_registers();
+  endtask
+
   // SEQUENCE
 
   initial begin
@@ -2959,7 +3076,11 @@
       "same_slot": test_same_slot();
       "credits": test_credits();
       "counters": test_counters();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_reset_fire();
+      end
+      "reset_fire": test_reset_fire();
       "apb_reset": test_apb_reset();
       "apb_regs": test_apb_regs();
       "numeric": test_numeric();

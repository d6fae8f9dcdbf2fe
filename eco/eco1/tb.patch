diff -ruN a/tb/creeper_tpc_tb.sv b/tb/creeper_tpc_tb.sv
--- a/tb/creeper_tpc_tb.sv
+++ b/tb/creeper_tpc_tb.sv
@@ -17,6 +17,12 @@
   localparam int DISPATCH_MARGIN = 4;    // edges a first beat may sit before dispatch
   localparam int IDLE_MARGIN = 6;        // edges after a core reset starts in which lanes still drive tx_side
   localparam logic [31:0] ID_VALUE = 32'h43545043;
+  localparam int COUNT_DELAY = 5;        // edges from tx_eop's rise to the COMPLETED count
+  localparam int WORD_DELAY = 4;         // edges from K1 to the read word
+  localparam int CROSSING_IDLE = 3;      // apb_clk edges between an access and a timed COMPLETED read
+  localparam int WRITES_PER_PUT = 512;   // 32 rows in two SRAMs of each of eight lanes
+  localparam int DRAIN_ROUNDS = 200;
+  localparam int DRAIN_WATCH = 600;      // edges watched after the drain, past the DMA latency
 
   localparam int PUT_RING = 64;
   localparam int POST_LIMIT = 4096;
@@ -25,6 +31,7 @@
   localparam int NUMERIC_LIMIT = 1024;
   localparam int PLAN_LIMIT = 24;        // puts of planned data
   localparam int ERROR_LIMIT = 20;
+  localparam int EOP_RING = 64;
 
   // REGISTER OFFSETS
   localparam logic [11:0] REG_ID = 12'h000;
@@ -34,6 +41,7 @@
   localparam logic [11:0] REG_SLOT_VALID = 12'h010;
   localparam logic [11:0] REG_SLOT_CLEAR = 12'h014;
   localparam logic [11:0] REG_FIRED = 12'h018;
+  localparam logic [11:0] REG_COMPLETED = 12'h01C;
 
   function automatic logic [11:0] reg_count(input int d);
     return 12'(12'h100 + 16 * d);
@@ -168,6 +176,8 @@
   int reset_until_edge;
   int last_low_edge;
   int reset_start_edge;
+  int reset_trigger;          // reset this many edges after the last beat, armed on the beat before it
+  int reset_trigger_length;
   bit started;
   bit desc_risen;
   bit evt_risen;
@@ -314,6 +324,26 @@
   bit enable_expected;
   int queue_seen_max;
 
+  // ACCESS TIMING
+  int apb_edges;              // apb_clk rising edges so far
+  int apb_end_edges;          // apb_edges at the end of the last access
+  bit apb_access_phase;
+  int apb_request_edge;       // K1 of the last access
+
+  // COMPLETED MIRROR
+  int eop_edge [EOP_RING];    // edges E of the last beats since the last core reset
+  int eop_count;
+  int last_eop_edge;
+  int completed_meets;        // reads whose word edge was a count edge
+  int completed_after;        // reads whose word edge was the edge after a count edge
+  int flight_pairs;
+  int flight_most;
+
+  // RESIDUAL WRITES
+  int unsigned writes_seen;
+  int last_write_edge;
+  int last_tx_edge;
+
   // REPORTING
 
   task automatic fail(input string message);
@@ -392,6 +422,8 @@
     reset_until_edge = 9;
     last_low_edge = 0;
     reset_start_edge = reset_from_edge;
+    reset_trigger = 0;
+    reset_trigger_length = 1;
     started = 1'b0;
     desc_risen = 1'b0;
     evt_risen = 1'b0;
@@ -506,6 +538,22 @@
     apb_result_end = 0;
     enable_expected = 1'b0;
     queue_seen_max = 0;
+
+    apb_edges = 0;
+    apb_end_edges = 0;
+    apb_access_phase = 1'b0;
+    apb_request_edge = 0;
+    for (int i = 0; i < EOP_RING; i++)
+      eop_edge[i] = 0;
+    eop_count = 0;
+    last_eop_edge = -1;
+    completed_meets = 0;
+    completed_after = 0;
+    flight_pairs = 0;
+    flight_most = 0;
+    writes_seen = tpc_tb_sram::writes;
+    last_write_edge = -1;
+    last_tx_edge = -1;
   end
 
   // CORE EDGE PROCESS
@@ -689,6 +737,16 @@
     bit beat_taken;
     int outstanding;
 
+    // Residual writes at the last edge
+    if (tpc_tb_sram::writes != writes_seen) begin
+      writes_seen = tpc_tb_sram::writes;
+      last_write_edge = edge_number - 1;
+    end
+
+    // Last beat, also at the first edge of a reset
+    if (tx_valid && tx_eop)
+      last_eop_edge = edge_number - 1;
+
     // Reset span
     if (started)
       check_reset_span();
@@ -750,8 +808,14 @@
       take_request();
     if (beat_taken)
       take_beat();
-    if (tx_valid)
+    if (tx_valid) begin
+      last_tx_edge = edge_number - 1;
       check_tx();
+    end
+    if (tx_valid && tx_eop) begin
+      eop_edge[eop_count % EOP_RING] = last_eop_edge;
+      eop_count++;
+    end
     if (credit_return)
       credits_since_reset++;
   endtask
@@ -792,6 +856,7 @@
     puts_completed = puts_requested;
     requests_since_reset = 0;
     credits_since_reset = 0;
+    eop_count = 0;
     request_pending = 1'b0;
     dma_offering = 1'b0;
     dma_beat = 0;
@@ -1069,6 +1134,12 @@
     end
 
     put_beats_sent[ring] = beat + 1;
+    if (beat == 30 && reset_trigger > 0) begin
+      reset_from_edge = edge_number + reset_trigger;
+      reset_until_edge = reset_from_edge + reset_trigger_length;
+      enable_expected = 1'b0;
+      reset_trigger = 0;
+    end
     if (beat == 31) begin
       if (put < STAT_LIMIT)
         stat_last_send[put] = edge_number;
@@ -1262,12 +1333,17 @@
   // Accesses close to the end of a core reset may be refused, so the APB side is given
   // APB_SETTLE edges after the reset before an access that must complete.
   task automatic wait_ready();
+    logic [31:0] completed;
+    int word_edge;
     int limit;
     limit = edge_number + 200;
     while (!(desc_risen && evt_risen && edge_number >= reset_until_edge) && edge_number < limit)
       cycles(1);
     while (edge_number < reset_until_edge + APB_SETTLE)
       cycles(1);
+
+    // First access after the reset
+    read_completed(REG_COMPLETED, 1'b1, completed, word_edge);
   endtask
 
   // Settled traffic
@@ -1422,10 +1498,24 @@
       apb_psel = 1'b0;
       apb_penable = 1'b0;
       apb_pwdata = random32();
+      apb_end_edges = apb_edges;
       apb_served++;
     end
   end
 
+  // Request edge
+  // From an idle crossing the APB half raises its request at the second apb_clk edge of the
+  // access, the first with apb_penable high. K1 is the first core edge after it.
+  always @(posedge apb_clk) begin
+    apb_edges = apb_edges + 1;
+    if (apb_psel && apb_penable && !apb_access_phase) begin
+      apb_access_phase = 1'b1;
+      apb_request_edge = core_clk ? edge_number + 1 : edge_number;
+    end
+    if (!apb_psel)
+      apb_access_phase = 1'b0;
+  end
+
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] read_data;
     bit error;
@@ -1523,6 +1613,103 @@
     @(posedge core_clk);
   endtask
 
+  // COMPLETED AND FIRED
+
+  // Puts counted by a word taken at word_edge: a count made at that edge is not in it
+  function automatic logic [31:0] completed_at(input int word_edge);
+    int count;
+    count = eop_count;
+    for (int k = 1; k <= eop_count && k <= EOP_RING; k++) begin
+      if (eop_edge[(eop_count - k) % EOP_RING] + COUNT_DELAY < word_edge)
+        break;
+      count--;
+    end
+    return 32'(count);
+  endfunction
+
+  // Requests taken since the core reset at edges before edge_at
+  function automatic int requests_before(input int edge_at);
+    int count;
+    count = requests_since_reset;
+    for (int k = 1; k <= requests_since_reset && k <= PUT_RING; k++) begin
+      if (put_request_edge[(puts_requested - k) % PUT_RING] < edge_at)
+        break;
+      count--;
+    end
+    return count;
+  endfunction
+
+  // A read from an idle crossing is held to the mirror at its word edge, K1 + WORD_DELAY. The
+  // first read after an APB reset waits for that side to leave reset, so it is held to the span
+  // of the access instead.
+  task automatic read_completed(input logic [11:0] address, input bit timed, output logic [31:0] data,
+                                output int word_edge);
+    logic [31:0] expected;
+    bit error;
+    bit dropped;
+    int start_edge;
+    int end_edge;
+    while (timed && apb_edges < apb_end_edges + CROSSING_IDLE)
+      @(posedge apb_clk);
+    apb_access(1'b0, address, '0, !timed, data, error, dropped, start_edge, end_edge);
+    word_edge = apb_request_edge + WORD_DELAY;
+    checks++;
+    if (error || dropped) begin
+      fail($sformatf("COMPLETED read at %h: pslverr %b dropped %b", address, error, dropped));
+      return;
+    end
+    if (!timed) begin
+      if (data < completed_at(start_edge) || data > completed_at(end_edge))
+        fail($sformatf("COMPLETED read %0d over edges %0d to %0d, expected %0d to %0d", data, start_edge, end_edge,
+                       completed_at(start_edge), completed_at(end_edge)));
+      return;
+    end
+    expected = completed_at(word_edge);
+    if (data !== expected)
+      fail($sformatf("COMPLETED read %0d with its word at edge %0d, expected %0d (last tx_eop at edge %0d)", data,
+                     word_edge, expected, last_eop_edge));
+    for (int k = 1; k <= eop_count && k <= 4; k++) begin
+      if (eop_edge[(eop_count - k) % EOP_RING] + COUNT_DELAY == word_edge)
+        completed_meets++;
+      if (eop_edge[(eop_count - k) % EOP_RING] + COUNT_DELAY + 1 == word_edge)
+        completed_after++;
+    end
+  endtask
+
+  // COMPLETED, then FIRED
+  // FIRED has counted every put whose request was taken more than one edge before its word edge.
+  // With the request port always ready, a put that it counted has its request taken within
+  // FIRE_LATENCY + 2 edges of the end of the access.
+  task automatic read_in_flight(output logic [31:0] completed, output logic [31:0] fired, output int first_edge);
+    logic [31:0] difference;
+    bit error;
+    bit dropped;
+    int start_edge;
+    int end_edge;
+    int least;
+    int most;
+    int in_flight;
+    read_completed(REG_COMPLETED, 1'b1, completed, first_edge);
+    apb_access(1'b0, REG_FIRED, '0, 1'b0, fired, error, dropped, start_edge, end_edge);
+    least = requests_before(apb_request_edge + WORD_DELAY - 1) - int'(completed);
+    most = requests_before(end_edge + FIRE_LATENCY + 2) - int'(completed);
+    in_flight = requests_before(first_edge - 1) - int'(completed);
+    difference = fired - completed;
+    checks++;
+    if (error || dropped)
+      fail($sformatf("FIRED read after COMPLETED: pslverr %b dropped %b", error, dropped));
+    else if (difference[31])
+      fail($sformatf("FIRED %0d read after COMPLETED %0d: the difference wraps", fired, completed));
+    else if (int'(difference) < least)
+      fail($sformatf("FIRED %0d minus COMPLETED %0d is below the %0d puts in flight", fired, completed, least));
+    else if (request_ready_percent == 100 && edge_number >= request_ready_low_until && int'(difference) > most)
+      fail($sformatf("FIRED %0d minus COMPLETED %0d is above the %0d puts requested by the end of the reads", fired,
+                     completed, most));
+    flight_pairs++;
+    if (in_flight > flight_most)
+      flight_most = in_flight;
+  endtask
+
   // DESC_COUNT write
   // The core edge of the write is not seen at the pins. A write that raises the counter to the
   // threshold is taken as reached from the start of the access, and one that lowers it below
@@ -1562,6 +1749,8 @@
   task automatic do_check_registers();
     logic [11:0] address [32];
     logic [31:0] expected [32];
+    logic [31:0] completed;
+    int word_edge;
     int count;
     int p;
     int saved_credit_percent;
@@ -1601,6 +1790,7 @@
 
     for (int i = 0; i < count; i++)
       apb_expect(address[i], expected[i], "register");
+    read_completed(REG_COMPLETED, 1'b1, completed, word_edge);
     check_slot_valid();
     credit_percent = saved_credit_percent;
     event_random_percent = saved_event_percent;
@@ -1650,14 +1840,28 @@
     int total;
     int first;
     int last;
+    int reads;
+    int rounds;
+    int puts_before;
+    int unsigned writes_before;
+    int start_edge;
+    int disabled_edge;
+    int drained_edge;
+    int limit;
     real in_rate;
     real out_rate;
     logic [31:0] data;
+    logic [31:0] completed;
+    logic [31:0] fired;
+    bit error;
+    bit dropped;
     bit posting;
 
     total = 72;
     dma_latency = 512;
     event_random_percent = 60;
+    puts_before = puts_completed;
+    writes_before = writes_seen;
     set_enable(1'b1);
 
     posting = 1'b1;
@@ -1672,6 +1876,7 @@
         posting = 1'b0;
       end
       begin
+        reads = 0;
         while (posting || puts_completed < total / 2) begin
           apb_read(REG_QUEUE, data);
           checks++;
@@ -1679,9 +1884,55 @@
             fail($sformatf("QUEUE reads %0d", data));
           if (int'(data) > queue_seen_max)
             queue_seen_max = int'(data);
+          reads++;
+          if (reads % 3 == 0)
+            read_in_flight(completed, fired, drained_edge);
         end
       end
     join
+
+    // Drain with puts in flight
+    // ENABLE is cleared once the puts of the throughput window have fired, and the last posts
+    // are still armed.
+    limit = edge_number + 4000;
+    while (puts_requested < total - 3 && edge_number < limit)
+      cycles(1);
+    apb_access(1'b1, REG_CTRL, {31'(random32()), 1'b0}, 1'b0, data, error, dropped, start_edge, disabled_edge);
+    enable_expected = 1'b0;
+    checks++;
+    if (error || dropped)
+      fail($sformatf("CTRL write to clear ENABLE: pslverr %b dropped %b", error, dropped));
+    rounds = 0;
+    do begin
+      read_in_flight(completed, fired, drained_edge);
+      rounds++;
+    end while (completed != fired && rounds < DRAIN_ROUNDS);
+    checks++;
+    if (completed != fired)
+      fail($sformatf("COMPLETED %0d still below FIRED %0d after %0d reads", completed, fired, rounds));
+    if (int'(fired) != requests_since_reset || puts_completed != puts_requested)
+      fail($sformatf("drained with FIRED %0d: %0d requests since reset, %0d of %0d puts sent", fired,
+                     requests_since_reset, puts_completed - puts_before, puts_requested - puts_before));
+    if (puts_requested > 0 && put_request_edge[(puts_requested - 1) % PUT_RING] > disabled_edge)
+      fail($sformatf("request at edge %0d after the write that cleared ENABLE ended at edge %0d",
+                     put_request_edge[(puts_requested - 1) % PUT_RING], disabled_edge));
+
+    // Quiet after the drain
+    cycles(DRAIN_WATCH);
+    checks++;
+    if (last_tx_edge >= drained_edge || last_write_edge >= drained_edge || last_request_edge >= drained_edge)
+      fail($sformatf("activity after the drain word at edge %0d: tx_valid at %0d, write at %0d, request at %0d",
+                     drained_edge, last_tx_edge, last_write_edge, last_request_edge));
+    if (last_write_edge != last_eop_edge + 2)
+      fail($sformatf("last residual write at edge %0d, last tx_eop at edge %0d", last_write_edge, last_eop_edge));
+    if (writes_seen - writes_before != WRITES_PER_PUT * (puts_completed - puts_before))
+      fail($sformatf("%0d residual writes for %0d puts, expected %0d each", writes_seen - writes_before,
+                     puts_completed - puts_before, WRITES_PER_PUT));
+    apb_expect(REG_QUEUE, 32'd0, "QUEUE after the drain");
+    $display("workload: drained in %0d pairs of reads, %0d pairs in all with up to %0d puts in flight", rounds,
+             flight_pairs, flight_most);
+
+    set_enable(1'b1);
     event_random_percent = 0;
     wait_quiet(4000);
     check_fired();
@@ -2251,6 +2502,7 @@
     int p;
     int q;
     int d;
+    logic [7:0] distances;
     dma_latency = 20;
     dma_gap_percent = 5;
     dma_gap_longest = 3;
@@ -2325,6 +2577,32 @@
     wait_quiet(2000);
     check_fired();
     check_registers();
+
+    // Resets just after a last beat
+    // The reset starts distance edges after the edge E at which the east port takes the put's
+    // last beat, so over the sweep it meets the put's count on its way at every stage.
+    distances = '0;
+    for (int distance = 1; distance < 8; distance++) begin
+      set_enable(1'b1);
+      wait_quiet(2000);
+      edge_at = last_eop_edge;
+      reset_trigger = distance;
+      reset_trigger_length = 1 + distance % 3;
+      post(distance, 0, distance, 1'b1, 1'b0);
+      while (reset_trigger > 0 || edge_number <= reset_until_edge)
+        cycles(1);
+      if (last_eop_edge != edge_at && reset_from_edge - last_eop_edge == distance)
+        distances[distance] = 1'b1;
+      wait_ready();
+      apb_expect(REG_FIRED, 32'd0, "FIRED after a reset just after a last beat");
+    end
+    checks++;
+    if (distances[7:1] != 7'h7F)
+      fail($sformatf("resets just after tx_eop met at distances %b, expected 1 to 7", distances));
+    set_enable(1'b1);
+    post(0, 0, 3, 1'b1, 1'b0);
+    wait_quiet(2000);
+    check_registers();
   endtask
 
   // APB and core resets
@@ -2337,6 +2615,8 @@
     int normal;
     int refused;
     int cut;
+    int word_edge;
+    logic [31:0] completed_before;
     dma_latency = 16;
     set_enable(1'b1);
     event_random_percent = 30;
@@ -2393,6 +2673,17 @@
     check_fired();
     check_registers();
 
+    // COMPLETED first after an APB reset
+    for (int round = 0; round < 2; round++) begin
+      @(negedge apb_clk);
+      apb_rst_n = 1'b0;
+      repeat (2 + round) @(posedge apb_clk);
+      #1.7;
+      @(negedge apb_clk);
+      apb_rst_n = 1'b1;
+      read_completed(REG_COMPLETED, 1'b0, data, word_edge);
+    end
+
     // Accesses during a core reset
     core_reset(2, 1200);
     cycles(150);
@@ -2400,6 +2691,8 @@
     apb_expect_error(1'b1, REG_CTRL, 32'd1, "during a core reset");
     apb_expect_error(1'b0, REG_CTRL, 32'd0, "during a core reset");
     apb_expect_error(1'b0, 12'h1C0, 32'd0, "during a core reset");
+    apb_expect_error(1'b0, REG_COMPLETED, 32'd0, "during a core reset");
+    apb_expect_error(1'b1, REG_COMPLETED, 32'd0, "during a core reset");
     checks++;
     if (edge_number >= reset_until_edge)
       fail("core reset ended before the accesses were done");
@@ -2410,9 +2703,14 @@
     apb_expect(REG_CTRL, 32'd0, "CTRL written during a core reset");
 
     // Accesses at core reset edges
+    // A put before each reset leaves COMPLETED at 1, and the reset clears it.
     normal = 0;
     refused = 0;
     for (int round = 0; round < 8; round++) begin
+      set_enable(1'b1);
+      post(round, 0, round, 1'b1, 1'b0);
+      wait_quiet(1000);
+      completed_before = completed_at(edge_number);
       fork
         core_reset(3 + 7 * round, 40 + 13 * round);
         begin
@@ -2429,6 +2727,15 @@
               refused++;
             else
               normal++;
+
+            apb_access(1'b0, REG_COMPLETED, '0, 1'b0, data, error, dropped, start_edge, end_edge);
+            checks++;
+            if (dropped || (error && data !== '0))
+              fail($sformatf("COMPLETED around a core reset: pslverr %b dropped %b data %h", error, dropped, data));
+            else if (!error && !(data == completed_before && start_edge < reset_until_edge)
+                     && !(data == 0 && end_edge >= reset_from_edge))
+              fail($sformatf("COMPLETED read %0d over edges %0d to %0d, reset at edges %0d to %0d, %0d before it", data,
+                             start_edge, end_edge, reset_from_edge, reset_until_edge, completed_before));
           end
         end
       join
@@ -2462,9 +2769,10 @@
 
   // Register map
   task automatic test_apb_regs();
-    logic [11:0] unmapped [16] = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h10C, 12'h11C, 12'h17C,
+    logic [11:0] unmapped [16] = '{12'h41C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h10C, 12'h11C, 12'h17C,
                                     12'h180, 12'h184, 12'h204, 12'h404, 12'h804, 12'h024, 12'h0C4, 12'hFFC};
-    logic [11:0] read_only [7] = '{REG_ID, REG_CREDITS, REG_QUEUE, REG_SLOT_VALID, REG_FIRED, 12'h104, 12'h178};
+    logic [11:0] read_only [8] = '{REG_ID, REG_CREDITS, REG_QUEUE, REG_SLOT_VALID, REG_FIRED, REG_COMPLETED, 12'h104,
+                                   12'h178};
     int start_edge;
     int end_edge;
     int latency;
@@ -2473,7 +2781,15 @@
     int run;
     int found;
     int transition;
+    int edges_per_apb;
+    int aligned_edge;
+    int lead;
+    int read_lead;
+    int wait_edges;
+    int first;
+    int word_edge;
     bit zero;
+    logic [31:0] data;
     logic [31:0] pattern;
     logic [15:0] remaining;
     dma_latency = 12;
@@ -2514,7 +2830,7 @@
     check_registers();
 
     // Read-only writes
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       apb_write(read_only[i], 32'hFFFF_FFFF);
     for (int d = 0; d < 8; d++) begin
       apb_write(reg_threshold(d), 32'h0);
@@ -2539,6 +2855,12 @@
     check_fired();
     check_registers();
 
+    // COMPLETED writes, with low address bits set
+    for (int i = 0; i < 4; i++) begin
+      apb_write(REG_COMPLETED + 12'(i), (i % 2 == 0) ? 32'd0 : ~completed_at(edge_number));
+      read_completed(REG_COMPLETED + 12'(3 - i), 1'b1, data, word_edge);
+    end
+
     // SLOT_CLEAR data bits, one slot at a time with every slot valid
     for (int slot = 0; slot < 16; slot++) begin
       post(slot % 8, 0, slot, 1'b1, 1'b0);
@@ -2602,6 +2924,52 @@
     check_registers();
     $display("apb_regs: a SLOT_CLEAR reached the slot before the first beat from a DMA latency of %0d edges",
              transition);
+
+    // COMPLETED read at its count edge
+    // The clocks keep one phase and tx_eop follows the lanes' bank phase, so between two core
+    // resets a word edge and a count edge are always an even or always an odd number of edges
+    // apart. Each pass starts from a reset of another length. Within a pass the put moves one
+    // edge a step against a read at a fixed apb_clk phase, and step -1 measures both.
+    @(posedge apb_clk);
+    first = edge_number;
+    @(posedge apb_clk);
+    edges_per_apb = edge_number - first;
+    dma_latency = 12;
+    for (int pass = 0; pass < 2; pass++) begin
+      align_apb();
+      core_reset(2, 3 + pass);
+      cycles(8);
+      wait_ready();
+      set_enable(1'b1);
+      wait_edges = 0;
+      for (int shift = -1; shift < 12; shift++) begin
+        wait_quiet(1000);
+        align_apb();
+        aligned_edge = edge_number;
+        first = eop_count;
+        void'(new_post((shift + 1) % 8, 0, 9, 1'b1, 1'b0, aligned_edge + 2 + ((shift < 0) ? 0 : shift)));
+        if (shift < 0) begin
+          read_completed(REG_COMPLETED, 1'b1, data, word_edge);
+          read_lead = word_edge - aligned_edge;
+          while (eop_count == first)
+            cycles(1);
+          lead = last_eop_edge + COUNT_DELAY - aligned_edge - 2;
+          while (read_lead + wait_edges - lead - 2 < 2)
+            wait_edges = wait_edges + edges_per_apb;
+        end else begin
+          repeat (wait_edges / edges_per_apb) @(posedge apb_clk);
+          read_completed(REG_COMPLETED, 1'b1, data, word_edge);
+          wait_quiet(1000);
+          read_completed(REG_COMPLETED, 1'b1, data, word_edge);
+        end
+      end
+    end
+    checks++;
+    if (completed_meets == 0 || completed_after == 0)
+      fail($sformatf("COMPLETED reads took their word at a count edge %0d times and one edge later %0d times",
+                     completed_meets, completed_after));
+    $display("apb_regs: %0d COMPLETED reads took their word at a count edge and %0d one edge later", completed_meets,
+             completed_after);
   endtask
 
   // PLANNED PUTS
@@ -2792,6 +3160,24 @@
     end
   endtask
 
+  // Small block maxima, with exponent fields of one bit each above the clamp and a few between,
+  // so that every quantizer of every lane sees each bit of the maximum set alone.
+  task automatic plan_small_scales();
+    logic [7:0] fields [8] = '{8'd8, 8'd16, 8'd32, 8'd64, 8'd128, 8'd9, 8'd15, 8'd23};
+    int index;
+    int top;
+    index = plan_new();
+    for (int lane = 0; lane < 8; lane++) begin
+      for (int group = 0; group < 8; group++) begin
+        top = fields[(group + lane) % 8];
+        for (int r = 0; r < 4; r++)
+          for (int j = 0; j < 8; j++)
+            plan_element(index, lane, j, 4 * group + r, {random_bit(), 8'(top - random_below(4)), 7'(random32())});
+        plan_element(index, lane, (group + lane) % 8, 4 * group + group % 4, {random_bit(), 8'(top), 7'(random32())});
+      end
+    end
+  endtask
+
   // Reference model vectors
   task automatic test_numeric();
     int cases;
@@ -2865,6 +3251,10 @@
     send_planned(4, 13, 1'b1);
     send_planned(5, 13, 1'b0);
     send_planned(6, 13, 1'b0);
+
+    // Small scales
+    plan_small_scales();
+    send_planned(7, 12, 1'b1);
     wait_quiet(4000);
     check_fired();
     checks++;
diff -ruN a/tb/models/fakeram_256x64_writes.sv b/tb/models/fakeram_256x64_writes.sv
--- a/tb/models/fakeram_256x64_writes.sv
+++ b/tb/models/fakeram_256x64_writes.sv
@@ -0,0 +1,32 @@
+// Behavioral model of the 256x64 SRAM with a count of its write cycles for the testbench.
+package tpc_tb_sram;
+
+  int unsigned writes;    // write cycles of every instance, from an unknown start
+
+endpackage
+
+module fakeram_256x64 (
+  output reg  [63:0] rd_out,
+  input  wire [7:0]  addr_in,
+  input  wire        we_in,
+  input  wire [63:0] wd_in,
+  input  wire        clk,
+  input  wire        ce_in
+);
+
+  reg [63:0] mem [0:255];
+
+  // Read data is unknown after a cycle without an access, as in the kit's model.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        mem[addr_in] <= wd_in;
+        tpc_tb_sram::writes = tpc_tb_sram::writes + 1;
+      end
+      rd_out <= mem[addr_in];
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule

diff -ruN a/rtl/creeper_tpc.sv b/rtl/creeper_tpc.sv
--- a/rtl/creeper_tpc.sv
+++ b/rtl/creeper_tpc.sv
@@ -66,6 +66,7 @@
   logic [7:0][31:0]        tag;
 
   logic                    fire;
+  logic                    completion;
   logic [7:0]              fire_select;
   logic [2:0]              fire_index;
   logic [47:0]             fire_page;
@@ -358,6 +359,16 @@
     .tx_side          (tx_side)
   );
 
+  // COMPLETION PULSE
+  // tx_eop is high only on a valid last beat, and a core reset clears it at
+  // once, so a put cut off by a reset never sends it.
+  tpc_completion u_completion (
+    .core_clk   (core_clk),
+    .unit_rst_n (unit_rst_n),
+    .tx_done    (tx_eop),
+    .completion (completion)
+  );
+
   // APB REGISTERS AND CROSSING
   tpc_crossing_apb u_crossing_apb (
     .apb_clk        (apb_clk),
@@ -423,6 +434,7 @@
     .queue_used      (queue_used),
     .slot_valid      (slot_valid),
     .fire            (fire),
+    .completion      (completion),
     .enable          (enable),
     .slot_clear      (slot_clear),
     .count_write     (count_write),
diff -ruN a/rtl/tpc_completion.sv b/rtl/tpc_completion.sv
--- a/rtl/tpc_completion.sv
+++ b/rtl/tpc_completion.sv
@@ -0,0 +1,24 @@
+// Register stages that carry each put's last east beat to the register block.
+module tpc_completion #(
+  parameter int STAGES = 4
+) (
+  input  logic core_clk,
+  input  logic unit_rst_n,
+  input  logic tx_done,     // tx_valid and tx_eop as they leave the east port register
+  output logic completion
+);
+
+  logic [STAGES-1:0] stage_q;
+
+  // The stages are spread along the east strip and the north end, one core
+  // cycle of wire each.
+  always_ff @(posedge core_clk) begin
+    if (!unit_rst_n)
+      stage_q <= '0;
+    else
+      stage_q <= {stage_q[STAGES-2:0], tx_done};
+  end
+
+  assign completion = stage_q[STAGES-1];
+
+endmodule
diff -ruN a/rtl/tpc_registers.sv b/rtl/tpc_registers.sv
--- a/rtl/tpc_registers.sv
+++ b/rtl/tpc_registers.sv
@@ -22,6 +22,7 @@
   input  logic [4:0]       queue_used,
   input  logic [15:0]      slot_valid,
   input  logic             fire,
+  input  logic             completion,
 
   // CONTROL
   output logic             enable,
@@ -52,6 +53,10 @@
   logic [15:0]           slot_clear_q;
   logic                  fire_q;
   logic [31:0]           fired_q;
+  logic                  completed_select_q;  // access to 0x01C
+  logic                  completed_read_q;
+  logic [31:0]           completed_word_q;
+  logic [31:0]           completed_q;
 
   logic                  general;
   logic                  descriptor;
@@ -119,9 +124,11 @@
       read_data = read_data | desc_word_q[d];
   end
 
+  // The COMPLETED word joins the reply here, so every register ahead of the
+  // reply keeps its release 1.0 function.
   always_ff @(posedge core_clk) begin
-    reply_data_q  <= read_data;
-    reply_error_q <= read_error_q;
+    reply_data_q  <= read_data | completed_word_q;
+    reply_error_q <= read_error_q & ~completed_read_q;
   end
 
   always_ff @(posedge core_clk) begin
@@ -164,6 +171,26 @@
     end
   end
 
+  // COMPLETED
+  // The select is taken with the command, and the word is read at the same
+  // edge as the release 1.0 words.
+  always_ff @(posedge core_clk) begin
+    if (command_valid)
+      completed_select_q <= general && command_address[2:0] == 3'd7;
+  end
+
+  always_ff @(posedge core_clk) begin
+    completed_word_q <= {32{completed_select_q}} & completed_q;
+    completed_read_q <= completed_select_q;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!unit_rst_n)
+      completed_q <= '0;
+    else
+      completed_q <= completed_q + {31'b0, completion};
+  end
+
   assign reply_valid = reply_valid_q;
   assign reply_data  = reply_data_q;
   assign reply_error = reply_error_q;

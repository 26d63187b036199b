diff -ru a/rtl/mau_command_unit.sv b/rtl/mau_command_unit.sv
--- a/rtl/mau_command_unit.sv
+++ b/rtl/mau_command_unit.sv
@@ -3,7 +3,7 @@
   input  logic         clk,
   input  logic         reset,
   input  logic         scan_en,
-  input  logic         ring_reset,               // ring domain
+  input  logic         ring_reset,               // ring domain, falls one ring cycle late
   input  logic         command_request,          // ring domain
   input  logic [3:0]   command_op,               // ring domain, held with command_request
   input  logic [15:0]  command_address,          // ring domain, held with command_request
@@ -80,7 +80,7 @@
   logic           completion_end;
 
   assign command_capture = request_seen && !command_acknowledge && !accepted
-                           && state == IDLE && !reset;
+                           && state == IDLE && !reset && !ring_in_reset;
   assign completion_raise = state == RESPOND && !completion_request && !acknowledge_seen && !reset;
   assign dropped_raise = state == IDLE && accepted && !completion_request && !acknowledge_seen;
   assign completion_end = completion_request && acknowledge_seen;
@@ -105,12 +105,13 @@
   end
 
   // HANDSHAKE FLAGS
+  // A request seen during a ring reset carries no command and is acknowledged without a copy.
+  // The acknowledge stays high until the completion handshake ends, so the node sends no
+  // command while one taken before its reset is still here.
   always_ff @(posedge clk) begin
-    if (both_reset) begin
-      command_acknowledge <= 1'b0;
-    end else if (command_capture) begin
+    if (command_capture || (ring_in_reset && request_seen)) begin
       command_acknowledge <= 1'b1;
-    end else if (!request_seen) begin
+    end else if (!request_seen && !accepted) begin
       command_acknowledge <= 1'b0;
     end
   end
diff -ru a/rtl/mau_ring_node.sv b/rtl/mau_ring_node.sv
--- a/rtl/mau_ring_node.sv
+++ b/rtl/mau_ring_node.sv
@@ -55,7 +55,6 @@
   logic core_in_reset;
   logic acknowledge_seen;
   logic completion_seen;
-  logic both_reset;
 
   mau_synchronizer #(.WIDTH(1)) u_core_reset_sync (
     .clk      (clk),
@@ -75,9 +74,6 @@
     .sync_out (completion_seen)
   );
 
-  // The crossing flags survive a reset of this domain alone.
-  assign both_reset = reset && core_in_reset;
-
   // INPUT REGISTER
   // No reset, so the first cycle after a ring reset sees the true ring_in_valid.
   logic [15:0] in_word;
@@ -341,7 +337,6 @@
 
   // COMMAND SENDER
   logic         outstanding;
-  logic         outstanding_stale;
   logic [3:0]   outstanding_op;
   logic [7:0]   outstanding_tag;
   logic         response_pending;
@@ -372,10 +367,10 @@
   assign command_address = ~command_address_n;
   assign command_data = ~command_data_n;
 
+  // A reset raises the request without a command. The core acknowledges it without a copy,
+  // so the next command waits until the core has let go of any command taken before.
   always_ff @(posedge clk) begin
-    if (both_reset) begin
-      command_request <= 1'b0;
-    end else if (command_send) begin
+    if (reset || command_send) begin
       command_request <= 1'b1;
     end else if (acknowledge_seen) begin
       command_request <= 1'b0;
@@ -394,10 +389,10 @@
   logic         ring_out_valid_q;
 
   assign completion_capture = completion_seen && !completion_acknowledge;
-  assign completion_kept = outstanding && !outstanding_stale && !reset;
+  assign completion_kept = outstanding && !reset;
 
   always_ff @(posedge clk) begin
-    if (both_reset) begin
+    if (reset) begin
       completion_acknowledge <= 1'b0;
     end else if (completion_capture) begin
       completion_acknowledge <= 1'b1;
@@ -406,20 +401,12 @@
     end
   end
 
+  // A completion that arrives after a reset finds no command outstanding and is discarded.
   always_ff @(posedge clk) begin
-    if (both_reset) begin
-      outstanding <= 1'b0;
-      outstanding_stale <= 1'b0;
-    end else if (completion_capture) begin
+    if (reset || completion_capture) begin
       outstanding <= 1'b0;
-      outstanding_stale <= 1'b0;
-    end else begin
-      if (command_send) begin
-        outstanding <= 1'b1;
-      end
-      if (reset && outstanding) begin
-        outstanding_stale <= 1'b1;
-      end
+    end else if (command_send) begin
+      outstanding <= 1'b1;
     end
   end
 
diff -ru a/rtl/mau_top.sv b/rtl/mau_top.sv
--- a/rtl/mau_top.sv
+++ b/rtl/mau_top.sv
@@ -36,6 +36,7 @@
   logic       core_reset_egress;
   logic       core_reset_command;
   logic       ring_reset;
+  logic       ring_reset_command;
   logic [3:0] stage_reset_n;
 
   mau_reset_sync u_core_reset_sync (
@@ -63,6 +64,12 @@
     ring_reset <= ring_reset_synced;
   end
 
+  // The command unit's copy falls one ring cycle after the node leaves reset, so the core sees
+  // the node's request raised in reset while it still sees the reset.
+  always_ff @(posedge ring_clk) begin
+    ring_reset_command <= ring_reset_synced || ring_reset;
+  end
+
   // FREEZE DISTRIBUTION
   // Every frozen section sees freeze one register after the request. The egress gets one
   // more register, which marks the cycles where stage 3 shows a held output.
@@ -245,7 +252,7 @@
     .clk                    (core_clk),
     .reset                  (core_reset_command),
     .scan_en                (scan_en),
-    .ring_reset             (ring_reset),
+    .ring_reset             (ring_reset_command),
     .command_request        (command_request),
     .command_op             (command_op),
     .command_address        (command_address),

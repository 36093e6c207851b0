diff -ru a/rtl/kaunas_rcb.sv b/rtl/kaunas_rcb.sv
--- a/rtl/kaunas_rcb.sv
+++ b/rtl/kaunas_rcb.sv
@@ -88,6 +88,7 @@
   logic       commit_ack;
   logic       status_active;
   logic [1:0] ctx_busy;
+  logic [1:0] status_busy;
   logic       status_tag_error;
 
   rcb_ahb_regs u_ahb_regs (
@@ -112,7 +113,7 @@
     .commit_ack       (commit_ack),
     .core_reset_n     (core_sync_n),
     .status_active    (status_active),
-    .status_busy      (ctx_busy),
+    .status_busy      (status_busy),
     .status_tag_error (status_tag_error)
   );
 
@@ -145,6 +146,7 @@
     .commit_ack       (commit_ack),
     .status_active    (status_active),
     .ctx_busy         (ctx_busy),
+    .status_busy      (status_busy),
     .status_tag_error (status_tag_error),
     .in_valid         (in_valid),
     .in_ready         (in_ready),
diff -ru a/rtl/rcb_core_ctrl.sv b/rtl/rcb_core_ctrl.sv
--- a/rtl/rcb_core_ctrl.sv
+++ b/rtl/rcb_core_ctrl.sv
@@ -17,6 +17,7 @@
   // STATUS
   output logic              status_active,
   output logic [1:0]        ctx_busy,
+  output logic [1:0]        status_busy,
   output logic              status_tag_error,
 
   // DEMAPPER INPUT
@@ -322,16 +323,26 @@
   assign in_ready = ready_flop & ~hold;
 
   // STATUS
+  // The drain sees the context busy from the claim on, but STATUS shows it
+  // only once the claim has succeeded. A commit that waits for a drain of
+  // its context claims and drops it on alternate cycles, and software must
+  // not see that.
   logic tag_sticky;
   logic [1:0] busy_next;
+  logic       taken;
+  logic [1:0] status_next;
 
   assign busy_next[0] = (state != IDLE) & ~held.ctx;
   assign busy_next[1] = (state != IDLE) & held.ctx;
+  assign taken = (state == SWEEP) | (state == STREAM);
+  assign status_next[0] = taken & ~held.ctx;
+  assign status_next[1] = taken & held.ctx;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       tag_sticky <= 1'b0;
       ctx_busy <= '0;
+      status_busy <= '0;
     end else begin
       if (commit) begin
         tag_sticky <= 1'b0;
@@ -339,6 +350,7 @@
         tag_sticky <= 1'b1;
       end
       ctx_busy <= busy_next;
+      status_busy <= status_next;
     end
   end
 

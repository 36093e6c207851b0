--- a/tb/kaunas_rcb_tb.sv
+++ b/tb/kaunas_rcb_tb.sv
@@ -144,6 +144,7 @@
   localparam int STATUS_CORE_RESET = 2;
   localparam int STATUS_ACTIVE     = 3;
   localparam int STATUS_CTX0_BUSY  = 4;
+  localparam int STATUS_CTX1_BUSY  = 5;
 
   localparam int RESP_OKAY  = 0;
   localparam int RESP_ERROR = 1;
@@ -347,6 +348,18 @@
 
   int ahb_errors = 0;
 
+  // Transfers completed while STATUS is watched, one for each hclk edge.
+  typedef struct packed {
+    logic [63:0] hclk_edge;
+    logic [63:0] clk_count;    // clk edges so far
+    logic        write;
+    logic [11:0] addr;
+    logic [31:0] data;
+  } watched_t;
+
+  bit       status_watch = 1'b0;
+  watched_t watched[$];
+
   function automatic void ahb_complete(ahb_request_t request, logic [31:0] rdata, logic resp);
     int    expect_resp;
     string kind;
@@ -354,6 +367,7 @@
     ahb_result_data[request.id] = rdata;
     ahb_result_resp[request.id] = resp;
     ahb_complete_edge[request.id] = hclk_edges;
+    if (status_watch) watched.push_back('{64'(hclk_edges), 64'(clk_edges), request.write, request.addr, rdata});
     kind = request.write ? "write" : "read";
 
     // Taken with hresetn sampled low at its address edge and at the edge before, a transfer
@@ -1321,28 +1335,20 @@
     end
   endtask
 
-  // STATUS while a commit of context ctx waits for a drain of that context. The core claims
-  // the context and drops the claim on alternate clk cycles, so its busy bit must read both
-  // values over the polls, and every other bit keeps its value.
+  // STATUS while a commit of context ctx waits for a drain of that context. The claims that
+  // the core makes and drops meanwhile never show, so PENDING alone reads 1 at every poll.
   task automatic poll_waiting_status(bit ctx, int polls, string what);
     logic [31:0] status;
-    int          busy_reads;
-    busy_reads = 0;
     for (int i = 0; i < polls; i++) begin
       read_status(status);
-      if (!status[STATUS_PENDING] || status[STATUS_REJECTED] || status[STATUS_ACTIVE] || status[STATUS_CTX0_BUSY + 32'(!ctx)]) begin
-        fail($sformatf("%s: STATUS %h while a commit of context %0d waits for its drain, PENDING alone expected beside CTX%0d_BUSY",
-                       what, status, ctx, ctx));
+      if (!status[STATUS_PENDING] || status[STATUS_REJECTED] || status[STATUS_ACTIVE] || status[STATUS_CTX0_BUSY]
+          || status[STATUS_CTX1_BUSY]) begin
+        fail($sformatf("%s: STATUS %h while a commit of context %0d waits for its drain, PENDING alone expected",
+                       what, status, ctx));
         return;
       end
-      if (status[STATUS_CTX0_BUSY + 32'(ctx)]) busy_reads++;
       repeat (random_below(3)) @(posedge hclk);
     end
-    $display("NOTE %s: CTX%0d_BUSY read 1 in %0d of %0d polls", what, ctx, busy_reads, polls);
-    if (busy_reads == 0 || busy_reads == polls) begin
-      fail($sformatf("%s: CTX%0d_BUSY read %0d in all %0d polls while the commit waited, both values expected",
-                     what, ctx, busy_reads != 0, polls));
-    end
   endtask
 
   // Polls until PENDING falls once the drain has ended. From then on until a beat is sent the
@@ -1495,8 +1501,8 @@
 
   // A new-data commit of context 0 while a UCI drain of context 0 is requested, and then while it
   // runs. The decoder stalls the UCI drain of context 1 so that the request of context 0 waits
-  // at the port. The commit must stay pending through both, with its context's busy bit
-  // alternating, and both drains see the soft bits from before it.
+  // at the port. The commit must stay pending through both, with both busy bits low, and both
+  // drains see the soft bits from before it.
   task automatic test_drain_order();
     int          marks[$];
     int          first_drain;
@@ -2249,6 +2255,233 @@
     end
   endtask
 
+  // BUSY BITS AT EVERY HCLK EDGE
+  // From before a COMMIT until its transmission has ended, a STATUS read completes at every
+  // hclk edge. The COMMIT meets a stalled LDPC drain of its own context or of the other one,
+  // and each sample is judged against the clk edges at which that drain ended and the last
+  // beat of the transmission was written.
+  localparam int BUSY_SETTLE = 24;    // clk cycles from the last write to a settled STATUS
+
+  task automatic feed_status_reads();
+    while (status_watch) begin
+      while (ahb_queue.size() < 3) void'(bus_post(ADDR_STATUS, 1'b0, '0, RESP_OKAY));
+      @(posedge hclk);
+    end
+  endtask
+
+  // end_edge is the edge that takes the drain's last beat.
+  task automatic busy_drain(bit ctx, output longint end_edge);
+    longint request_edge;
+    end_edge = -1;
+    set_ldpc_req_valid = 1'b1;
+    set_ldpc_req_ctx = ctx;
+    do @(posedge clk); while (!(ldpc_req_valid && ldpc_req_ready === 1'b1));
+    request_edge = clk_edges;
+    set_ldpc_req_valid = 1'b0;
+    do begin
+      @(posedge clk);
+      if (clk_edges - request_edge > 20000) begin
+        fail($sformatf("LDPC drain of context %0d requested at clk %0d never ended", ctx, request_edge));
+        return;
+      end
+    end while (!(ldpc_valid === 1'b1 && ldpc_ready && ldpc_last === 1'b1));
+    end_edge = clk_edges;
+    drains_total_run++;
+  endtask
+
+  task automatic send_all_beats();
+    longint taken;
+    int     index;
+    index = 0;
+    foreach (commands[i]) begin
+      if (commands[i].kind != CMD_BEAT) continue;
+      send_beat(commands[i], index, 1'b0, taken);
+      index++;
+    end
+  endtask
+
+  function automatic void judge_busy(bit ctx, bit own, longint commit_edge, longint drain_end, longint last_write);
+    int          phase;     // before the COMMIT, until PENDING, waiting, taken with PENDING high, PENDING low
+    int          phase_samples;
+    int          failures;
+    int          waiting_samples;
+    int          busy_samples;
+    int          settled_samples;
+    bit          active_seen;
+    bit          pending;
+    bit          active;
+    bit          busy;
+    bit          other_busy;
+    longint      clk_count;
+    logic [31:0] value;
+    string       problem;
+
+    phase = 0;
+    phase_samples = 0;
+    failures = 0;
+    waiting_samples = 0;
+    busy_samples = 0;
+    settled_samples = 0;
+    active_seen = 1'b0;
+    foreach (watched[i]) begin
+      problem = "";
+      if (i > 0 && watched[i].hclk_edge != watched[i - 1].hclk_edge + 1) begin
+        problem = $sformatf("no transfer completed between hclk %0d and %0d", watched[i - 1].hclk_edge, watched[i].hclk_edge);
+      end
+      if (!watched[i].write && watched[i].addr == ADDR_STATUS) begin
+        value = watched[i].data;
+        clk_count = longint'(watched[i].clk_count);
+        pending = value[STATUS_PENDING];
+        active = value[STATUS_ACTIVE];
+        busy = value[STATUS_CTX0_BUSY + 32'(ctx)];
+        other_busy = value[STATUS_CTX0_BUSY + 32'(!ctx)];
+
+        if (phase == 0 && longint'(watched[i].hclk_edge) > commit_edge) begin
+          phase = 1;
+          phase_samples = 0;
+        end
+        if (phase == 1 && pending) begin
+          phase = own ? 2 : 3;
+          phase_samples = 0;
+        end
+        if (phase == 2 && clk_count >= drain_end) begin
+          phase = 3;
+          phase_samples = 0;
+        end
+        if (phase == 3 && !pending) phase = 4;
+        phase_samples++;
+
+        if (value[STATUS_REJECTED]) problem = "REJECTED set";
+        else if (other_busy) problem = $sformatf("CTX%0d_BUSY set with no commit of that context", !ctx);
+        else begin
+          case (phase)
+            0: if (pending || active || busy) problem = "PENDING, ACTIVE or the busy bit set before the COMMIT";
+            1: begin
+              if (active || busy) problem = "ACTIVE or the busy bit set before PENDING rose";
+              else if (phase_samples > 2) problem = "PENDING still low two hclk edges after the COMMIT";
+            end
+            2: begin
+              waiting_samples++;
+              if (!pending || active || busy) problem = "PENDING alone expected while the commit waits for the drain of its context";
+            end
+            3: if (phase_samples > 40) problem = "PENDING still high 40 hclk edges after the commit could be taken";
+            default: begin
+              if (active) active_seen = 1'b1;
+              if (pending) begin
+                problem = "PENDING high again after it fell";
+              end else if (clk_count < last_write) begin
+                busy_samples++;
+                if (!busy) problem = "busy bit low with PENDING low before the last beat was written";
+              end else if (clk_count > last_write + BUSY_SETTLE) begin
+                settled_samples++;
+                if (busy || active) problem = $sformatf("ACTIVE or the busy bit set %0d clk cycles after the last beat was written",
+                                                        clk_count - last_write);
+              end
+            end
+          endcase
+        end
+      end
+      if (problem != "") begin
+        if (failures < 4) begin
+          fail($sformatf("STATUS sample %h at hclk %0d (clk %0d): %s", watched[i].data, watched[i].hclk_edge,
+                         watched[i].clk_count, problem));
+        end
+        failures++;
+      end
+    end
+
+    if (failures > 4) fail($sformatf("STATUS samples: %0d more failed", failures - 4));
+    if (phase != 4) fail("STATUS samples: PENDING never fell after the COMMIT");
+    if (own && waiting_samples < 100) fail($sformatf("STATUS samples: only %0d while the commit waited", waiting_samples));
+    if (busy_samples < 16) fail($sformatf("STATUS samples: only %0d with PENDING low before the last write", busy_samples));
+    if (settled_samples == 0) fail("STATUS samples: none after the transmission had settled");
+    if (!active_seen) fail("STATUS samples: ACTIVE never set after the commit was taken");
+    $display("NOTE %s: %0d samples, %0d while the commit waited, %0d with the busy bit required, %0d settled",
+             step, watched.size(), waiting_samples, busy_samples, settled_samples);
+  endfunction
+
+  // A new-data commit meets a drain of its own context and waits for it. A retransmission
+  // meets a drain of the other context and is taken at once. Every step is timed from one hclk
+  // edge, and the drain is released delay clk cycles late.
+  task automatic busy_scenario(bit ctx, bit own, int delay);
+    longint drain_end;
+    longint commit_edge;
+    longint last_write;
+    int     commit_id;
+    bit     drained;
+
+    step = $sformatf("busy ctx %0d, LDPC drain of ctx %0d, delay %0d", ctx, own ? ctx : !ctx, delay);
+    watched.delete();
+    drained = 1'b0;
+    hold_outputs = 1'b1;
+    @(posedge hclk);
+    fork
+      begin
+        busy_drain(own ? ctx : !ctx, drain_end);
+        drained = 1'b1;
+      end
+    join_none
+    while (!ldpc_open) @(posedge clk);
+
+    status_watch = 1'b1;
+    fork
+      feed_status_reads();
+    join_none
+    repeat (8) @(posedge hclk);
+    commit_id = bus_post(ADDR_COMMIT, 1'b1, {30'd0, own, ctx}, RESP_OKAY);
+    bus_wait(commit_id);
+    commit_edge = ahb_complete_edge[commit_id];
+
+    in_spacing = 4;
+    fork
+      begin
+        repeat ((own ? 300 : 100) + delay) @(posedge clk);
+        hold_outputs = 1'b0;
+      end
+      send_all_beats();
+    join
+    in_spacing = 0;
+    while (!drained) @(posedge clk);
+    while (clk_edges - last_write_edge <= BUSY_SETTLE) @(posedge clk);
+    last_write = last_write_edge;
+    if (last_write < last_accept_edge) fail("no SRAM write after the last beat");
+    repeat (BUSY_SETTLE + 8) @(posedge clk);
+    status_watch = 1'b0;
+    bus_idle();
+    progress_edge = clk_edges;
+    judge_busy(ctx, own, commit_edge, drain_end, last_write);
+  endtask
+
+  task automatic test_busy();
+    logic [31:0] status;
+    step = "busy";
+    case_name = "busy";
+    if (!load_case({case_dir, "small.txt"})) begin
+      fail($sformatf("case small: %s", load_error));
+      return;
+    end
+    write_prefix();
+
+    // both contexts opened
+    for (int ctx = 0; ctx < 2; ctx++) begin
+      bus_write(ADDR_COMMIT, 32'(ctx) | 32'h2);
+      expect_pending_low($sformatf("commit of context %0d", ctx));
+      send_all_beats();
+    end
+    while (clk_edges - last_write_edge <= BUSY_SETTLE) @(posedge clk);
+    repeat (BUSY_SETTLE) @(posedge clk);
+    read_status(status);
+    if (status[7:0] != 8'h00) fail($sformatf("STATUS %h after both contexts were opened", status));
+
+    // The core claims on every other clk cycle while the commit waits, so ten delays take the
+    // commit in five phases against hclk, 0.5 ns apart. A busy bit that reaches STATUS after
+    // PENDING has fallen then shows in one of them.
+    for (int ctx = 0; ctx < 2; ctx++) begin
+      for (int delay = 0; delay < 10; delay++) busy_scenario(1'(ctx), 1'b1, delay);
+      busy_scenario(1'(ctx), 1'b0, 0);
+    end
+  endtask
+
   // MAIN
   initial begin
     string names[$];
@@ -2278,6 +2511,10 @@
       "workload", "saturation": begin
         ahb_other_permille = 100;
       end
+      // No other slave's transfer, so that a STATUS read completes at every hclk edge.
+      "busy": begin
+        ahb_other_permille = 0;
+      end
       default: ;
     endcase
     begin
@@ -2338,6 +2575,7 @@
       "reset_core": test_reset_core();
       "reset_ahb": test_reset_ahb();
       "reset_both": test_reset_both();
+      "busy": test_busy();
       "cases": begin
         list = "";
         void'($value$plusargs("cases=%s", list));

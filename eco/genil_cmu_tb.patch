diff -ruN a/tb/genil_cmu_tb.sv b/tb/genil_cmu_tb.sv
--- a/tb/genil_cmu_tb.sv	2026-12-27 00:39:16.048303141 +0000
+++ b/tb/genil_cmu_tb.sv	2026-12-27 00:43:56.783017843 +0000
@@ -658,6 +658,7 @@
   int         ring_max_rsp = 0;
   bit         ring_trace = 0;
   bit         msg_trace = 0;
+  int         answer_heads [64];          // response heads of this node per tag, matched or not
 
   function automatic bit [31:0] request_head(bit write, bit [15:0] addr, bit [5:0] tag);
     return {1'b0, NODE, write, 2'b00, tag, addr};
@@ -739,6 +740,9 @@
       fail("forwarded packet split");
     fwd_data_due = 0;
 
+    if (w.head && w.data[31] && w.data[30:25] == NODE)
+      answer_heads[w.data[21:16]]++;
+
     matched = 0;
     if (w.head)
       for (int s = 0; s < 2; s++)
@@ -1009,6 +1013,31 @@
     return part_addr(k / 8, 12'(12'h800 + ((k % 8) << 8) + (w << 1) + half));
   endfunction
 
+  // CLOCK PHASE
+  int      moved_resets = 0;
+  realtime core_edge_at = 0;
+  realtime core_edge_period = 0;
+
+  always @(posedge clk_core) begin
+    core_edge_period = $realtime - core_edge_at;
+    core_edge_at = $realtime;
+  end
+
+  // ACCESS NAMES
+  function automatic string access_name(bit write, bit [15:0] addr);
+    if (write)
+      return $sformatf("write 0x%04h", addr);
+    return $sformatf("read 0x%04h", addr);
+  endfunction
+
+  function automatic string status_name(bit [1:0] status);
+    return status == 2'd0 ? "OK" : status == 2'd1 ? "RETRY" : status == 2'd2 ? "ERROR" : "3";
+  endfunction
+
+  function automatic string reset_name(int kind);
+    return kind == 0 ? "ring reset" : kind == 1 ? "core reset" : "core and ring reset";
+  endfunction
+
   // TEST SEQUENCES
   // Timed tasks are static methods so that each is compiled once and not inlined at every call.
   class bench;
@@ -1025,6 +1054,7 @@
       slot[s].addr = addr;
       slot[s].wdata = wdata;
       slot[s].tag = next_tag;
+      answer_heads[next_tag] = 0;
       next_tag = (next_tag == 6'd47) ? 6'd0 : next_tag + 6'd1;
       slot[s].active = 1;
     endtask
@@ -2842,6 +2872,249 @@
       tr_hold = 1;
     endtask
 
+    // ACCESSES ONCE ACROSS RESETS
+    // Reset kind 0 is the ring reset, 1 the core reset and 2 both. An access executed twice is
+    // answered one core-side execution late (two ring cycles for a partition access), so each
+    // access after a reset must be answered at most one ring cycle after the latest single
+    // execution measured at the start. The one cycle covers the phase of the two clocks.
+
+    // Ring cycles from the head to the answer, the latest of several sends at different phases
+    // of the two clocks.
+    static task answer_time(bit write, bit [15:0] addr, bit [31:0] wdata, int sends, output int latest);
+      int span;
+      int first = 0;
+      latest = 0;
+      for (int i = 0; i < sends; i++) begin
+        repeat (i % 4)
+          @(negedge clk_ring);
+        ring_start(0, write, addr, wdata);
+        ring_wait(0);
+        span = int'(slot[0].done_rcyc - slot[0].sent_rcyc);
+        if (slot[0].returned || slot[0].lost || slot[0].status == 2'd2)
+          fail($sformatf("%s answered %s while timed", access_name(write, addr), status_name(slot[0].status)));
+        if (i == 0)
+          first = span;
+        if (span > latest)
+          latest = span;
+        if (span < first)
+          first = span;
+      end
+      note($sformatf("%s answered after %0d to %0d ring cycles", access_name(write, addr), first, latest));
+    endtask
+
+    // Sends an access again while the node returns it, then checks its answers and answer time.
+    static task access_after(string what, int kind, bit write, bit [15:0] addr, bit [31:0] wdata,
+                             bit check_data, bit [31:0] expect_data, int latest);
+      bit [5:0] tags[$];
+      bit       returned[$];
+      int       answers;
+      int       span;
+
+      do begin
+        ring_start(1, write, addr, wdata);
+        ring_wait(1);
+        tags.push_back(slot[1].tag);
+        returned.push_back(slot[1].returned);
+      end while (slot[1].returned && tags.size() < 8);
+      ring_wait(0);
+
+      foreach (tags[i]) begin
+        answers = answer_heads[tags[i]];
+        if (returned[i] ? answers != 0 : answers != 1)
+          fail($sformatf("%s after %s: send %0d %s, answered %0d times", access_name(write, addr), what,
+                         i + 1, returned[i] ? "came back unanswered" : "was taken", answers));
+      end
+      if (slot[1].returned || slot[1].lost) begin
+        fail($sformatf("%s after %s: never answered in %0d sends", access_name(write, addr), what,
+                       tags.size()));
+        return;
+      end
+
+      // ERROR comes from the ring side while it still sees the core in reset, without the core
+      span = int'(slot[1].done_rcyc - slot[1].sent_rcyc);
+      if (slot[1].status != 2'd2 && span > latest + 1)
+        fail($sformatf("%s after %s: answered %s after %0d ring cycles, at most %0d for one execution",
+                       access_name(write, addr), what, status_name(slot[1].status), span, latest + 1));
+      if (slot[1].status == 2'd2 && kind == 0)
+        fail($sformatf("%s after %s: answered ERROR", access_name(write, addr), what));
+      if (check_data && slot[1].status == 2'd0 && slot[1].rdata != expect_data)
+        fail($sformatf("%s after %s: read %08h, expected %08h", access_name(write, addr), what,
+                       slot[1].rdata, expect_data));
+    endtask
+
+    // Cuts a partition access with a reset that starts sub ns after core edge n of the access, the
+    // first being the one after the ring edge that takes the head. The next access goes to
+    // another partition, so a late answer to the cut one can't pass for it.
+    static task cut_case(int kind, bit write, int n, real sub, bit [31:0] value, int latest);
+      bit [15:0] cut_addr = write ? part_addr(1, 12'h002) : part_addr(1, 12'h001);
+      bit [15:0] next_addr = write ? part_addr(0, 12'h000) : part_addr(0, 12'h002);
+      string     what = $sformatf("a %s at core cycle %0d (+%.2f ns)", reset_name(kind), n, sub);
+      bit [5:0]  cut_tag;
+      int        answers;
+      int        releases = releases_seen;
+
+      @(posedge clk_ring);
+      ring_start(0, write, cut_addr, value);
+      cut_tag = slot[0].tag;
+      @(posedge clk_ring);
+      if (!slot[0].sent)
+        fail($sformatf("%s before %s not sent", access_name(write, cut_addr), what));
+      @(posedge clk_core);
+      repeat (n)
+        @(posedge clk_core);
+      #(sub);
+
+      // The node clears its output at the first clk_ring edge of a ring reset, so a word sent at
+      // the edge before stays at the pins until then and the ring check fails. A ring reset that
+      // would start while clk_ring is high behind such a word starts 0.2 ns after the falling
+      // edge instead. The ring side sees both at the same rising edge.
+      if (kind != 1 && ring_out_valid && clk_ring) begin
+        @(negedge clk_ring);
+        #0.2;
+        what = $sformatf("%s, moved behind an output word", what);
+        moved_resets++;
+      end
+      pulse_resets(kind != 0, kind != 1, 0);
+
+      // After a ring reset the driver holds the access until the node takes words again.
+      access_after(what, kind, write, next_addr, write ? 32'h1 : 32'h0, !write, 32'(log_period[0]), latest);
+
+      answers = answer_heads[cut_tag];
+      if (slot[0].lost) begin
+        if (answers > 1)
+          fail($sformatf("%s cut by %s: answered %0d times", access_name(write, cut_addr), what, answers));
+      end else if (slot[0].returned)
+        fail($sformatf("%s cut by %s: came back unanswered", access_name(write, cut_addr), what));
+      else begin
+        if (answers != 1)
+          fail($sformatf("%s cut by %s: answered %0d times", access_name(write, cut_addr), what, answers));
+        if (slot[0].status == 2'd2 && kind == 0)
+          fail($sformatf("%s cut by %s: answered ERROR", access_name(write, cut_addr), what));
+        if (!write && slot[0].status == 2'd0 && slot[0].rdata != qmap_reset())
+          fail($sformatf("%s cut by %s: read %08h, expected %08h", access_name(write, cut_addr), what,
+                         slot[0].rdata, qmap_reset()));
+      end
+
+      // The credit words restart long before the next access is answered. The ring side sees the
+      // core leave reset a few clk_ring cycles after that.
+      if (kind != 0) begin
+        for (int i = 0; i < 400 && releases_seen == releases; i++)
+          @(negedge clk_core);
+        if (releases_seen == releases)
+          fail($sformatf("credit words never started after %s", what));
+        repeat (6)
+          @(negedge clk_ring);
+      end
+    endtask
+
+    // A HOLDOFF write cut by a ring reset 0.2 ns after the core raised its request, and another
+    // access about 100 ns after the release. The request is not seen at any port. It rises at the
+    // third core edge after the ring edge that raises the crossing's request level, and that is
+    // the third ring edge after the one that takes the head of a write.
+    static task held_request_case(int variant, int latest);
+      localparam int RING_EDGES = 3;
+      localparam int CORE_EDGES = 3;
+      bit        write = variant != 2;
+      bit [15:0] next_addr = variant == 0 ? part_addr(0, 12'h000) :
+                             variant == 1 ? part_addr(0, 12'h004) : hist_addr(0, {3'd3, 4'd2}, 0);
+      bit [31:0] next_data = write ? 32'h1 : 32'h0;
+      string     what;
+      realtime   request_at;
+      bit [31:0] status;
+
+      @(posedge clk_ring);
+      ring_start(0, 1, 16'h0002, 32'(holdoff));
+      @(posedge clk_ring);
+      if (!slot[0].sent)
+        fail("write 0x0002 not sent");
+      repeat (RING_EDGES)
+        @(posedge clk_ring);
+      repeat (CORE_EDGES)
+        @(posedge clk_core);
+      request_at = $realtime;
+      #0.2;
+      pulse_resets(0, 1, 0);
+      what = $sformatf("a ring reset 0.2 ns after the core took write 0x0002 (%.3f ns)", request_at + 0.2);
+
+      if (variant == 2) begin
+        for (int k = 0; k < PORTS; k++)
+          tr_kind[k] = PAT_OFF;
+        tr_kind[0] = PAT_IL3;
+        tr_nset[0] = 3;
+        tr_hold = 0;
+      end
+      #100.0;
+      access_after(what, 0, write, next_addr, next_data, 0, 0, latest);
+      if (variant == 2) begin
+        if (slot[1].status != 2'd1)
+          fail($sformatf("%s after %s: answered %s under traffic", access_name(0, next_addr), what,
+                         status_name(slot[1].status)));
+        tr_hold = 1;
+        core_cycles(20);
+        traffic_defaults();
+      end
+
+      // Both log banks were full, and one execution of the release empties bank 0 alone.
+      if (variant == 1) begin
+        read_ok(part_addr(0, 12'h003), status);
+        if (status[1:0] != 2'b10)
+          fail($sformatf("LOG_STATUS %08h after %s and one release of bank 0", status, what));
+      end
+    endtask
+
+    static task test_access_once();
+      int        latest [3];
+      int        span [2];
+      int        cases = 0;
+      bit [31:0] status;
+      start_up();
+
+      // both log banks of partition 0 full and frozen
+      reg_write(part_addr(0, 12'h002), 1);
+      core_cycles(520);
+      reg_write(part_addr(0, 12'h002), 32'h5A5A);
+      read_ok(part_addr(0, 12'h003), status);
+      if (status[1:0] != 2'b11)
+        fail($sformatf("LOG_STATUS %08h, both banks should be frozen", status));
+
+      // single executions
+      answer_time(1, part_addr(0, 12'h000), 32'h1, 8, latest[1]);
+      answer_time(0, part_addr(0, 12'h002), 0, 8, latest[0]);
+      for (int k = 0; k < PORTS; k++)
+        tr_kind[k] = PAT_OFF;
+      tr_kind[0] = PAT_IL3;
+      tr_nset[0] = 3;
+      tr_hold = 0;
+      core_cycles(10);
+      answer_time(0, hist_addr(0, {3'd3, 4'd2}, 0), 0, 3, latest[2]);
+      tr_hold = 1;
+      core_cycles(20);
+      traffic_defaults();
+
+      // the held request after a cut top write
+      held_request_case(0, latest[1]);
+      held_request_case(1, latest[1]);
+      held_request_case(2, latest[2]);
+
+      // core cycles from the ring edge that takes the head to the answer's last word
+      for (int write = 0; write < 2; write++) begin
+        ring_start(0, write, write ? part_addr(1, 12'h002) : part_addr(1, 12'h001), 0);
+        ring_wait(0);
+        span[write] = int'($ceil((slot[0].done_rcyc - slot[0].sent_rcyc - 1) * 4.0 / core_edge_period)) + 1;
+      end
+      note($sformatf("partition read answered after %0d core cycles, write after %0d", span[0] - 1, span[1] - 1));
+
+      // Ring resets in every core cycle of the access. Core resets alone and with the ring reset
+      // in every fourth cycle, since each waits for the credit words to restart.
+      for (int kind = 0; kind < 3; kind++)
+        for (int write = 1; write >= 0; write--)
+          for (int n = 0; n <= span[write]; n += (kind == 0 ? 1 : 4)) begin
+            cut_case(kind, write, n, 0.2 + 0.15 * (cases % 3), 32'(16'h0100 + cases), latest[write]);
+            cases++;
+          end
+      note($sformatf("%0d cut accesses, %0d ring resets moved behind an output word", cases, moved_resets));
+    endtask
+
     // RESETS IN MID-TRAFFIC
     static task test_reset_traffic();
       longint total;
@@ -2912,6 +3185,7 @@
         "bist": test_bist();
         "bist_faults": test_bist_faults();
         "ring_resets": test_ring_resets();
+        "access_once": test_access_once();
         "reset_traffic": test_reset_traffic();
         default: fail($sformatf("no test %s", name));
       endcase
@@ -2936,7 +3210,9 @@
   endfunction
 
   initial begin
-    int seed = 1;
+    int    seed = 1;
+    int    start = 0;
+    string list;
     hist = new();
     tbl = new();
     shadow_reset();
@@ -2946,12 +3222,25 @@
     ring_trace = $test$plusargs("ring_trace");
     msg_trace = $test$plusargs("msg_trace");
     void'($urandom(seed));
-    bench::run_test(test_name);
+
+    // a list of tests runs in turn, with one result at the end
+    list = test_name;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        test_name = list.substr(start, i - 1);
+        bench::run_test(test_name);
+        start = i + 1;
+      end
     finish_run();
   end
 
   initial begin
-    real limit_us = 80.0;
+    real   limit_us = 80.0;
+    string list;
+    if ($value$plusargs("test=%s", list))
+      for (int i = 0; i < list.len(); i++)
+        if (list[i] == ",")
+          limit_us += 80.0;
     void'($value$plusargs("limit_us=%f", limit_us));
     #(limit_us * 1000.0);
     fail("watchdog expired");
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-27 00:39:16.049677678 +0000
+++ b/tb/run.sh	2026-12-27 00:41:10.197124825 +0000
@@ -10,7 +10,7 @@
 cd "$root"
 
 tests=(workload credit_latency decision_latency estimator reports throttle_full hist_readout regs bist
-       bist_faults ring_resets reset_traffic)
+       bist_faults ring_resets access_once reset_traffic)
 if [ $# -gt 0 ]; then
   tests=("$@")
 fi

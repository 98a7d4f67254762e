diff -ruN a/tb/rxp_top_tb.sv b/tb/rxp_top_tb.sv
--- a/tb/rxp_top_tb.sv
+++ b/tb/rxp_top_tb.sv
@@ -171,6 +171,10 @@
   int peak_beats;
   int pause_stream;            // stream whose pl_ready low cycles are counted, or -1
   int pause_cycles;
+  int pause_run;
+  int pause_most;
+  int pause_limit;             // longest pause allowed on pause_stream, or -1
+  int pause_queue;
 
   // RESET AND BIST WATCH
   bit functional;
@@ -195,6 +199,7 @@
   int replenish_high;
   int flood_stream;            // slice whose queues get back-to-back doorbells, or -1
   int flood_next;
+  int doorbell_queue;          // queue that gets back-to-back doorbells, or -1
 
   // TRANSFER TRACE
   longint trace_from;
@@ -233,10 +238,18 @@
     if (!$value$plusargs("trace_queue=%d", model.trace_queue)) model.trace_queue = -1;
     if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
     if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
+    // for experiments only, sign-off runs the defaults
+    void'($value$plusargs("look_bound=%d", model.look_bound));
+    void'($value$plusargs("look_request=%d", model.look_request));
+    void'($value$plusargs("look_report=%d", model.look_report));
     cycle = 0;
     peak_beats = 0;
     pause_stream = -1;
     pause_cycles = 0;
+    pause_run = 0;
+    pause_most = 0;
+    pause_limit = -1;
+    pause_queue = -1;
     restart_watch = 0;
     all_low_cycles = 0;
     release_cycle = 0;
@@ -247,6 +260,7 @@
     replenish_high = -1;
     flood_stream = -1;
     flood_next = 0;
+    doorbell_queue = -1;
     rst_n = 1'b0;
     trst_n = 1'b0;
     tms = 1'b1;
@@ -420,6 +434,8 @@
   always @(negedge clk) begin
     if (cycle != 0 && functional && replenish && cycle % 16 == 0) model.replenish(replenish_low, replenish_high);
     if (cycle != 0 && functional && flood_stream >= 0 && model.config_queue.size() == 0) flood_doorbell();
+    if (cycle != 0 && functional && doorbell_queue >= 0 && model.config_queue.size() == 0)
+      model.post_doorbell(doorbell_queue, model.host_producer[doorbell_queue]);
     if (cycle != 0 && functional) begin
       drive_payload();
       drive_completions();
@@ -551,6 +567,7 @@
       watch_host_writes();
       watch_requests();
       watch_completions();
+      watch_looks();
       watch_outputs();
     end
     if (scan_watch) watch_shift();
@@ -653,6 +670,17 @@
     for (int s = 0; s < STREAMS; s++) begin
       pl_fired[s] = rst_n && pl_valid[s] && (pl_ready[s] === 1'b1);
       if (s == pause_stream && pl_valid[s] && pl_ready[s] !== 1'b1) pause_cycles++;
+      if (s == pause_stream) begin
+        pause_run = (pl_valid[s] && pl_ready[s] !== 1'b1) ? pause_run + 1 : 0;
+        if (pause_run > pause_most) pause_most = pause_run;
+        assert (pause_limit < 0 || pause_run <= pause_limit)
+        else begin
+          model.errors++;
+          $error("queue %0d: stream %0d paused %0d cycles waiting for the refill after a consumption, allowed %0d",
+                 pause_queue, s, pause_run, pause_limit);
+          pause_limit = -1;
+        end
+      end
       if (every_cycle_check) begin
         if (stream_window_start[s] < 0) begin
           if (pl_fired[s]) begin
@@ -736,6 +764,14 @@
     end
   endfunction
 
+  // The look bound leaves out requests held at dr_ready, and BIST from its
+  // start bit on. The bench never holds the fill port, which it cannot reach.
+  function automatic void watch_looks();
+    if (!rst_n) return;
+    if ((dr_valid === 1'b1 && !dr_ready) || bist_watch != 0) model.look_excluded++;
+    if (cycle % LOOK_CHECK_INTERVAL == 0) model.look_overdue(cycle);
+  endfunction
+
   // Valid and payload hold until the transfer, and the drop counters only grow
   // and never pass the drops predicted so far.
   function automatic void watch_outputs();
@@ -845,6 +881,12 @@
 
   // RUN END
   task automatic finish_run();
+    if (model.look_checked_queue >= 0)
+      $display("longest checked look: %0d cycles (queue %0d, after its %s)", model.look_checked_most, model.look_checked_queue,
+               model.look_checked_event);
+    if (model.look_consumed_queue >= 0)
+      $display("longest look on credit from a consumption: %0d cycles (queue %0d, not checked)", model.look_consumed_most,
+               model.look_consumed_queue);
     $display("FIGURE cycles %0d", cycle);
     $display("requests %0d, completions %0d, configuration packets %0d, host writes %0d",
              model.request_total, model.completion_total, model.config_total, model.write_total);
@@ -885,12 +927,14 @@
 
   // Settled: nothing offered, outstanding or owed, and no output activity for a while.
   // A queue still short of min(producer, credit) in a quiet block may be
-  // waiting for the look map's scan, so the run stays until it is fetched or
-  // LOOK_LIMIT has passed, and then settles again behind the request.
+  // waiting for its report and its look, so the run stays until it is
+  // fetched or LOOK_LIMIT has passed, not counting requests held at dr_ready,
+  // and then settles again behind the request.
   task automatic settle(string where, int limit = 30000);
     int quiet;
     longint start;
     longint look_start;
+    longint look_excluded;
     bit timed_out;
     quiet = 0;
     start = cycle;
@@ -910,8 +954,11 @@
         break;
       end
       if (quiet == 48 && model.queues_short() != 0) begin
-        if (look_start < 0) look_start = cycle;
-        if (cycle < look_start + LOOK_LIMIT) quiet = 0;
+        if (look_start < 0) begin
+          look_start = cycle;
+          look_excluded = model.look_excluded;
+        end
+        if (cycle < look_start + LOOK_LIMIT + model.look_excluded - look_excluded) quiet = 0;
       end
     end
     if (!timed_out && look_start >= 0)
@@ -1187,11 +1234,17 @@
     tap_reset();
     release_reset();
     wait_readys("first reset");
+    $display("look bound: %0d cycles and %0d to the request, %0d from a consumption to its report", model.look_bound,
+             model.look_request, model.look_report);
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
       "peak": test_peak();
-      "minsize": test_minsize();
+      "minsize": begin
+        test_minsize();
+        reset_core();
+        look_backlog();
+      end
       "buffers": test_buffers();
       "config": begin
         test_config();
@@ -1200,6 +1253,8 @@
         $display("longest look latency: %0d cycles (queue %0d)", model.look_latency_most, model.look_latency_queue);
       end
       "reconfig": test_reconfig();
+      "backlog": look_backlog();
+      "report_wait": report_behind_doorbells();
       "order": test_order();
       "backpressure": test_backpressure();
       "reset": test_reset();
@@ -1208,6 +1263,8 @@
       "shift": test_shift();
       default: model.error($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "workload" || test_name == "config" || test_name == "reconfig")
+      $display("FIGURE look_latency_cycles %0d", model.look_checked_most);
     finish_run();
   endtask
 
@@ -1759,6 +1816,7 @@
     settle("slot past the producer served");
 
     config_held_for_flush();
+    report_behind_doorbells();
   endtask
 
   // CR-5.2: CONFIGURATION HELD FOR THE FLUSH REPORT
@@ -2141,6 +2199,103 @@
     end
   endtask
 
+  // LOOK BACKLOG
+  // Every queue of slice 0 is enabled on an empty ring and then gets a
+  // doorbell, back to back, so that all 512 want a look at once. Repeated
+  // doorbells on queues 0 to 63 keep the ring index busy after that, and each
+  // queue gets two minimum-size packets once the fills of its first request
+  // have settled, so that reports compete with the looks. The load lasts
+  // until every queue has had its packets, or longer than the bound lets a
+  // look wait, and the look check judges every doorbell.
+  task automatic look_backlog();
+    int order [$];
+    int waiting [$];
+    int pick;
+    int swap;
+    longint start;
+    longint finish;
+    for (int k = 0; k < QUEUES; k++) post_rings(k, k, 6, 0, 0);
+    for (int k = 0; k < QUEUES; k++) model.post_enable(k, 1);
+    settle("backlog set-up", 20000);
+
+    for (int k = 0; k < QUEUES; k++) order.push_back(k);
+    for (int k = order.size() - 1; k > 0; k--) begin
+      pick = model.below(k + 1);
+      swap = order[k];
+      order[k] = order[pick];
+      order[pick] = swap;
+    end
+    foreach (order[k]) model.post_doorbell(order[k], 48);
+    flood_stream = 0;
+    waiting = order;
+    start = cycle;
+    finish = start + model.look_bound + model.look_request + 500;
+    while (cycle < finish && waiting.size() != 0) begin
+      wait_cycles(4);
+      if (send_queue[0].size() != 0) continue;
+      foreach (waiting[k]) begin
+        if (fills_settled(waiting[k])) begin
+          for (int n = 0; n < D; n++) send(0, waiting[k], 64);
+          waiting.delete(k);
+          break;
+        end
+      end
+    end
+    flood_stream = -1;
+    $display("backlog: %0d of %0d queues served in %0d cycles of load", QUEUES - waiting.size(), QUEUES, cycle - start);
+    settle("backlog", 20000);
+  endtask
+
+  // The first request's descriptors of a local queue of slice 0 have landed
+  // long enough ago for a packet to take them.
+  function automatic bit fills_settled(int q);
+    longint unsigned key;
+    for (int k = 0; k < D; k++) begin
+      key = descriptor_key(q, model.epoch[q], model.consume[q] + k);
+      if (!model.delivered_at.exists(key) || model.delivered_at[key] + FILL_SETTLE > cycle) return 0;
+    end
+    return 1;
+  endfunction
+
+  // CR-9.1: REPORTS BEHIND DOORBELLS ON THEIR ROW
+  // Queue 0 of slice 0 has a ring but is not enabled, and gets doorbells back
+  // to back, each a configuration op on the ring-index row that it shares
+  // with queue 1. Queue 1 consumes minimum-size packets meanwhile, and each of
+  // its reports needs a cycle in which that row is free. The stream pauses on
+  // every third packet until the refill, and no pause may be longer than the
+  // bound allows for a look after a consumption, with the host's completion
+  // and the fill added. The doorbells go on for REPORT_WAIT_PACKETS packets,
+  // or until a pause has run past that limit.
+  task automatic report_behind_doorbells();
+    longint finish;
+    int doorbells;
+    int unsigned first;
+    model.post_ring(0, 4, 0);
+    model.post_doorbell(0, 8);
+    model.configure(1, 8, 0, 240);
+    settle("report wait set-up");
+
+    doorbells = model.config_total;
+    pause_stream = 0;
+    pause_queue = 1;
+    pause_run = 0;
+    pause_most = 0;
+    pause_limit = model.look_bound + model.look_request + model.look_report + COMPLETION_DELAY + FILL_SETTLE;
+    doorbell_queue = 0;
+    first = model.consume[1];
+    finish = cycle + pause_limit + 200;
+    while (cycle < finish && model.consume[1] - first < REPORT_WAIT_PACKETS) begin
+      @(posedge clk);
+      if (send_queue[0].size() < 2) send(0, 1, 64);
+    end
+    doorbell_queue = -1;
+    pause_limit = -1;
+    pause_stream = -1;
+    $display("report wait: stream 0 paused up to %0d cycles on queue 1 over %0d packets, with %0d doorbells to queue 0", pause_most,
+             model.consume[1] - first, model.config_total - doorbells);
+    settle("report wait", 30000);
+  endtask
+
   // COMPLETIONS OUT OF ORDER
   task automatic test_order();
     int q;
diff -ruN a/tb/rxp_top_tb_pkg.sv b/tb/rxp_top_tb_pkg.sv
--- a/tb/rxp_top_tb_pkg.sv
+++ b/tb/rxp_top_tb_pkg.sv
@@ -19,10 +19,26 @@
   localparam int UNCOVERED_LIMIT = 2000;   // cycles for a packet cut short on a slot past the producer
   localparam int LATE_WINDOW = 16;         // cycles a request of the old state may follow a ring or disable packet
 
-  // A look that finds the look map's row queue full waits for the scan of all
-  // 256 rows of its slice, which takes 1,024 cycles a pass in a quiet block and
-  // may have just passed the row. Two passes and a margin bound it.
-  localparam int LOOK_LIMIT = 2500;
+  // Once the packets stop, a slice reports its pending queues at least one
+  // every 8 cycles, and the last look follows within the bound without
+  // configuration packets. With all 512 queues of a slice pending that takes
+  // up to 11,811 cycles, and the way through the slice adds a few tens.
+  localparam int LOOK_LIMIT = 11900;
+
+  // The look bound runs from the op that asks for a look to the look, both
+  // at the ring index. The op of a doorbell or an enable shows at the ports
+  // as the transfer of the second packet behind it, which the completion
+  // stage takes in the cycle after that op. The look shows as the queue's
+  // next request. Sign-off runs these values.
+  localparam int LOOK_BOUND = 11298;
+  localparam int LOOK_REQUEST_CYCLES = 5;    // look to its request on dr_valid
+
+  // A buffer's first host write to its report's S3, in a slice with no other
+  // report pending: four report places of 14 cycles, 3 to S3, and a margin
+  // for the slice's search and report registers.
+  localparam int LOOK_REPORT_CYCLES = 123;
+  localparam int LOOK_CHECK_INTERVAL = 64;   // cycles between checks of looks still owed
+  localparam int REPORT_WAIT_PACKETS = 16;
 
   // buffer placement modes
   localparam int PLACE_ALIGNED = 0;
@@ -120,6 +136,11 @@
     longint cycle;
   } request_record_t;
 
+  typedef struct {
+    int queue;
+    longint transfer;          // completion stream transfer that shows the op
+  } asking_t;
+
   // MACRO FAULTS
   localparam int SLICE_MACROS = 2 * D + 1;
   localparam int FAIL_BITS = SLICES * SLICE_MACROS + SLICES + 1;
@@ -201,6 +222,16 @@
       latency_count = 0;
       look_latency_most = 0;
       look_latency_queue = -1;
+      look_bound = LOOK_BOUND;
+      look_request = LOOK_REQUEST_CYCLES;
+      look_report = LOOK_REPORT_CYCLES;
+      look_excluded = 0;
+      transfers = 0;
+      look_checked_most = 0;
+      look_checked_queue = -1;
+      look_checked_event = "none";
+      look_consumed_most = 0;
+      look_consumed_queue = -1;
       cp_idle_percent = 0;
       tag_limit = 0;
       gen_rule = GEN_RULE_UNKNOWN;
@@ -346,6 +377,32 @@
     int look_latency_most;
     int look_latency_queue;
 
+    // LOOK BOUND CHECK
+    // A queue is owed a look from the event that lets the top fetch it until
+    // its next request. The top learns of a take only from the slice's
+    // report, so the credit here grows at the first host write of each
+    // buffer. The way of a report is not bounded under load, so a look whose
+    // credit came from a consumption is measured but not checked.
+    int look_bound;
+    int look_request;
+    int look_report;
+    int unsigned written [ALL_QUEUES];      // buffers whose first host write has been seen
+    longint look_start [ALL_QUEUES];        // -1 while no look is owed, -2 until the asking op shows
+    longint look_asked [ALL_QUEUES];
+    string look_event [ALL_QUEUES];
+    bit look_consumed [ALL_QUEUES];         // the credit came from a consumption
+    longint look_shown [ALL_QUEUES];
+    longint look_excluded_mark [ALL_QUEUES];
+    int look_open;
+    longint look_excluded;                  // dr_valid high with dr_ready low, or BIST
+    longint transfers;                      // completion stream transfers
+    asking_t asking [$];
+    int look_checked_most;
+    int look_checked_queue;
+    string look_checked_event;
+    int look_consumed_most;
+    int look_consumed_queue;
+
     // QUEUE STATE AFTER A RESET OR A SWEEP
     function void clear_state();
       for (int q = 0; q < ALL_QUEUES; q++) begin
@@ -372,10 +429,14 @@
         settle_cycle[q] = 0;
         old_cycle[q] = -1000;
         short_since[q] = -1;
+        written[q] = 0;
+        look_start[q] = -1;
         exposed_low[q] = 0;
         exposed_high[q] = 0;
         delay_plan[q].delete();
       end
+      look_open = 0;
+      asking.delete();
       descriptor_of.delete();
       delivered_at.delete();
       request_log.delete();
@@ -565,6 +626,14 @@
         return;
       end
       cp_busy = 0;
+      transfers++;
+      while (asking.size() != 0 && asking[0].transfer <= transfers) begin
+        if (look_start[asking[0].queue] == -2 && look_shown[asking[0].queue] == asking[0].transfer) begin
+          look_start[asking[0].queue] = cycle;
+          look_excluded_mark[asking[0].queue] = look_excluded;
+        end
+        void'(asking.pop_front());
+      end
       if (cp_is_config) begin
         apply_config(cp_config.bits, cp_config.epoch, cycle);
         config_total++;
@@ -588,7 +657,10 @@
       q = int'(bits[14:4]);
       trace(q, cycle, $sformatf("configuration %h", bits[86:0]));
       if ((bits[3:0] == CONFIG_RING || (bits[3:0] == CONFIG_ENABLE && !bits[16])) && enabled[q]) save_old(q, cycle);
-      if (bits[3:0] == CONFIG_RING || (bits[3:0] == CONFIG_ENABLE && !bits[16])) short_since[q] = -1;
+      if (bits[3:0] == CONFIG_RING || (bits[3:0] == CONFIG_ENABLE && !bits[16])) begin
+        short_since[q] = -1;
+        look_close(q);
+      end
       case (bits[3:0])
         CONFIG_RING: begin
           move_gen(q);
@@ -602,6 +674,7 @@
           fetch[q] = 0;
           next_slot[q] = 0;
           consume[q] = 0;
+          written[q] = 0;
           enable_fetch[q] = 0;
           enable_consume[q] = 0;
           exposed_low[q] = 0;
@@ -614,6 +687,7 @@
             next_slot[q] = 0;
             enable_fetch[q] = fetch[q];
             consume[q] = fetch[q];
+            written[q] = fetch[q];
             enable_consume[q] = consume[q];
             exposed_low[q] = 0;
             exposed_high[q] = 0;
@@ -639,6 +713,8 @@
         default: ;
       endcase
       look_due(q, cycle);
+      if (bits[3:0] == CONFIG_DOORBELL) look_wait(q, cycle, "doorbell", 1);
+      if (bits[3:0] == CONFIG_ENABLE && bits[16]) look_wait(q, cycle, "enable", 1);
     endfunction
 
     function void save_old(int q, longint cycle);
@@ -770,6 +846,93 @@
       look_due(q, cycle);
     endfunction
 
+    // LOOK BOUND
+    function bit look_owed(int q);
+      int unsigned credit;
+      if (!configured[q] || !enabled[q]) return 0;
+      credit = enable_fetch[q] + D + (written[q] - enable_consume[q]);
+      return fetch[q] < producer[q] && fetch[q] < credit;
+    endfunction
+
+    function void look_wait(int q, longint cycle, string event_name, bit from_config);
+      asking_t entry;
+      if (look_start[q] != -1 || !look_owed(q)) return;
+      look_asked[q] = cycle;
+      look_event[q] = event_name;
+      look_consumed[q] = fetch[q] >= enable_fetch[q] + D;
+      look_open++;
+      if (from_config) begin
+        look_start[q] = -2;
+        look_shown[q] = transfers + 2;
+        entry.queue = q;
+        entry.transfer = look_shown[q];
+        asking.push_back(entry);
+      end else begin
+        look_start[q] = cycle;
+        look_excluded_mark[q] = look_excluded;
+      end
+    endfunction
+
+    function void look_close(int q);
+      if (look_start[q] != -1) look_open--;
+      look_start[q] = -1;
+    endfunction
+
+    function longint look_waited(int q, longint cycle);
+      return cycle - look_start[q] - (look_excluded - look_excluded_mark[q]);
+    endfunction
+
+    function string look_text(int q);
+      string shown;
+      shown = "";
+      if (look_start[q] != look_asked[q]) shown = $sformatf(", its op shown at cycle %0d,", look_start[q]);
+      return $sformatf("queue %0d: look after the %s at cycle %0d%s", q, look_event[q], look_asked[q], shown);
+    endfunction
+
+    // A request that comes before the asking op shows ends the wait unmeasured.
+    function void look_served(int q, longint cycle);
+      longint waited;
+      if (look_start[q] < 0) begin
+        look_close(q);
+        return;
+      end
+      waited = look_waited(q, cycle);
+      if (look_consumed[q]) begin
+        if (waited > look_consumed_most) begin
+          look_consumed_most = int'(waited);
+          look_consumed_queue = q;
+        end
+      end else begin
+        if (waited > look_checked_most) begin
+          look_checked_most = int'(waited);
+          look_checked_queue = q;
+          look_checked_event = look_event[q];
+        end
+        assert (waited <= look_bound + look_request)
+        else begin
+          errors++;
+          $error("%s came after %0d cycles, allowed %0d", look_text(q), waited, look_bound + look_request);
+        end
+      end
+      look_close(q);
+    endfunction
+
+    // Looks still owed are checked as they wait, so that one that never comes fails too.
+    function void look_overdue(longint cycle);
+      longint waited;
+      if (look_open == 0) return;
+      for (int q = 0; q < ALL_QUEUES; q++) begin
+        if (look_start[q] < 0 || look_consumed[q]) continue;
+        waited = look_waited(q, cycle);
+        assert (waited <= look_bound + look_request)
+        else begin
+          errors++;
+          $error("%s still missing after %0d cycles, allowed %0d", look_text(q), waited, look_bound + look_request);
+          look_close(q);
+        end
+      end
+    endfunction
+
     // DESCRIPTOR REQUESTS
     function void request(longint unsigned addr, int count, logic [TAG_BITS-1:0] tag, longint cycle);
       int q;
@@ -825,6 +988,7 @@
           if (enabled[q]) begin
             if (consume[q] != enable_consume[q]) error($sformatf("bench: queue %0d used before its late request was seen", q));
             consume[q] = consume[q] + count;
+            written[q] = written[q] + count;
             enable_fetch[q] = enable_fetch[q] + count;
             enable_consume[q] = enable_consume[q] + count;
           end
@@ -870,6 +1034,8 @@
       fetch[q] = fetch[q] + count;
       next_slot[q] = (next_slot[q] + count) % D;
       look_seen(q, cycle);
+      look_served(q, cycle);
+      look_wait(q, cycle, "request", 0);
 
       if (delay_plan[q].size() != 0) item.due = cycle + delay_plan[q].pop_front();
       else if (delay_high != 0) item.due = cycle + between(delay_low, delay_high);
@@ -1086,6 +1252,8 @@
         build_offset[s] += bytes;
       end
       build_buffer[s] = b + 1;
+      if (p.epoch == epoch[p.queue] && p.first_index + b >= enable_consume[p.queue] && p.first_index + b + 1 > written[p.queue])
+        written[p.queue] = p.first_index + b + 1;
       if (build_buffer[s] == p.buffers) begin
         writes[s][writes[s].size() - 1].eop = 1;
         writes[s][writes[s].size() - 1].error = p.cut;
@@ -1112,6 +1280,7 @@
         end
         build_writes(s);
         look_due(expected[s][0].queue, cycle);
+        look_wait(expected[s][0].queue, cycle, "consumption", 0);
       end
       p = expected[s][0];
       w = writes[s].pop_front();

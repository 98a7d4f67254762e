diff -ruN a/rtl/rxp_look_map.sv b/rtl/rxp_look_map.sv
--- a/rtl/rxp_look_map.sv
+++ b/rtl/rxp_look_map.sv
@@ -1,144 +1,180 @@
-// Rows of one slice's ring index that hold a queue wanting a look, kept in a short queue with a full scan behind it.
+// Rows of one slice's ring index that want a look, picked in turn from a rotating pointer.
 module rxp_look_map #(
-  parameter int ROW_BITS = 8,
-  parameter int DEPTH = 4
+  parameter int ROW_BITS = 8
 ) (
   input  logic                clk,
   input  logic                rst_n,           // synchronous, active low
-  input  logic                test_mode,
+  input  logic                test_mode,       // unused, the map has no clock gates
   input  logic                scan_enable,     // low until the clearing sweep has ended
   input  logic                write,           // a row was written back with a queue that wants a look
   input  logic [ROW_BITS-1:0] write_row,
-  input  logic                write_half,      // the first queue of the row that wants a look
+  input  logic                write_half,      // the queue of the row to look at next
   output logic                pick_valid,
   output logic [ROW_BITS-1:0] pick_row,
   output logic                pick_half,
   input  logic                pick_take
 );
 
-  localparam int COUNT_BITS = $clog2(DEPTH + 1);
   localparam int ROWS = 1 << ROW_BITS;
+  localparam int GROUP_BITS = ROW_BITS / 2;
+  localparam int GROUP_ROWS = 1 << GROUP_BITS;
+  localparam int GROUPS = ROWS / GROUP_ROWS;
+  localparam int HIGH_BITS = ROW_BITS - GROUP_BITS;
+
+  logic [ROWS-1:0]       wanted;
+  logic [ROWS-1:0]       halves;
+  logic [GROUPS-1:0]     summary;         // a row of the group wants a look
+  logic [ROW_BITS-1:0]   last_row;        // the row of the last taken pick
+  logic                  pick_ready;
+
+  // WANT BITS
+  // The first write to a row that wants nothing sets its bit and names the
+  // half, and later writes change nothing. A half follows the write port while
+  // its row wants nothing, so it needs no decoder. A taken pick clears its bit
+  // in the next cycle through the write decoder. No write can come then,
+  // because the ring index issues only while S1 and S3 are empty, so no op is
+  // in S4 the cycle after an issue. The reset selects every row and sets none.
+  logic                  taken;           // the last pick was taken in the cycle before
+  logic [ROW_BITS-1:0]   select_row;
+  logic [GROUPS-1:0]     select_group;
+  logic [GROUP_ROWS-1:0] select_low;
+  logic [ROWS-1:0]       wanted_next;
+  logic [GROUPS-1:0]     summary_next;
 
-  logic [DEPTH-1:0][ROW_BITS-1:0] rows;
-  logic [DEPTH-1:0]               halves;
-  logic [COUNT_BITS-1:0]          count;
-  logic                           queued;
-  logic                           present;
-  logic                           push;
-  logic                           pop;
-  logic [COUNT_BITS-1:0]          write_place;
-
-  // ROW QUEUE
-  // The want bits live in the macro rows, so this queue only names rows to
-  // look at soon, each with the queue that wanted a look when it was written.
-  // A row is queued once, and keeps the queue of its first write. A look at a
-  // queue that no longer wants one writes the row back, which queues it
-  // again for the other queue. A taken pick leaves one cycle later, which the
-  // ring index cannot see because it never issues two ops in a row. A push in
-  // that cycle lands one place lower. Where the pick came from is registered
-  // with it, because a push in the cycle of a scan's pick must stay queued.
-  logic taken_queued;
-  logic taken_scan;
+  assign select_row = taken ? last_row : write_row;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      taken_queued <= 1'b0;
-      taken_scan <= 1'b0;
-    end else begin
-      taken_queued <= pick_take & queued;
-      taken_scan <= pick_take & !queued;
+  always_comb begin
+    for (int group = 0; group < GROUPS; group++) begin
+      select_group[group] = !rst_n | ((write | taken) & (select_row[ROW_BITS-1:GROUP_BITS] == HIGH_BITS'(group)));
+    end
+    for (int low = 0; low < GROUP_ROWS; low++) begin
+      select_low[low] = !rst_n | (select_row[GROUP_BITS-1:0] == GROUP_BITS'(low));
+    end
+    for (int row = 0; row < ROWS; row++) begin
+      wanted_next[row] = (select_group[row / GROUP_ROWS] & select_low[row % GROUP_ROWS]) ? (write & rst_n) : wanted[row];
+    end
+    for (int group = 0; group < GROUPS; group++) begin
+      summary_next[group] = |wanted_next[group*GROUP_ROWS +: GROUP_ROWS];
     end
   end
 
-  always_comb begin
-    present = 1'b0;
-    for (int place = 0; place < DEPTH; place++) begin
-      if (COUNT_BITS'(place) < count && rows[place] == write_row) begin
-        present = 1'b1;
+  always_ff @(posedge clk) begin
+    wanted <= wanted_next;
+    summary <= summary_next;
+    for (int row = 0; row < ROWS; row++) begin
+      if (!wanted[row]) begin
+        halves[row] <= write_half;
       end
     end
   end
 
-  // Whether anything is queued is kept in a flag beside the count, because
-  // the ring index's choice of op starts from it.
-  assign pop = taken_queued;
-  assign push = write & !present & ((count != COUNT_BITS'(DEPTH)) | pop);
-  assign write_place = count - COUNT_BITS'(pop);
+  // NEXT PICK
+  // The first wanting row after the last pick lies in that pick's own group,
+  // or else it is the first row of the first wanting group after that group,
+  // or else of the first wanting group from row 0. Both words are muxed and
+  // searched side by side. The last pick is also kept as thermometers of
+  // groups and rows, loaded with each take, because a decode of the row would
+  // sit at the head of the longest path.
+  logic [GROUPS-1:0]     from_group;      // groups at or after the last pick's
+  logic [GROUP_ROWS-1:0] from_low;        // rows at or after the last pick's, in any group
+  logic [HIGH_BITS-1:0]  own_group;
+  logic [GROUPS-1:0]     own_select;      // one-hot
+  logic [GROUP_ROWS-1:0] own_word;
+  logic [GROUP_ROWS-1:0] own_after;
+  logic                  own_hit;
+  logic [GROUPS-1:0]     ahead;
+  logic [GROUPS-1:0]     chosen;          // one-hot
+  logic [GROUP_ROWS-1:0] chosen_word;
+  logic [HIGH_BITS-1:0]  chosen_group;
+  logic [GROUP_BITS-1:0] own_first;
+  logic [GROUP_BITS-1:0] chosen_first;
+  logic                  others;
+  logic                  found;
+  logic [ROW_BITS-1:0]   next_row;
+
+  assign own_group = last_row[ROW_BITS-1:GROUP_BITS];
+  assign own_select = from_group & ~(from_group << 1);
+  assign own_after = own_word & (from_low << 1);
+  assign ahead = summary & (from_group << 1);
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      count <= '0;
-      queued <= 1'b0;
-    end else begin
-      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
-      queued <= push | (queued & !(pop && count == COUNT_BITS'(1)));
+  always_comb begin
+    own_word = '0;
+    for (int group = 0; group < GROUPS; group++) begin
+      own_word |= {GROUP_ROWS{own_select[group]}} & wanted[group*GROUP_ROWS +: GROUP_ROWS];
     end
   end
 
-  for (genvar place = 0; place < DEPTH; place++) begin : g_place
-    logic                written;
-    logic                place_clk;
-    logic [ROW_BITS-1:0] row;
-    logic                half;
-
-    assign written = push && write_place == COUNT_BITS'(place);
-    assign rows[place] = row;
-    assign halves[place] = half;
-
-    rxp_clock_gate u_place_gate (
-      .clk         (clk),
-      .enable      (written | pop),
-      .test_enable (test_mode | !rst_n),
-      .gated_clk   (place_clk)
-    );
-
-    if (place == DEPTH - 1) begin : g_last
-      always_ff @(posedge place_clk) begin
-        row <= write_row;
-        half <= write_half;
-      end
-    end else begin : g_inner
-      always_ff @(posedge place_clk) begin
-        row <= written ? write_row : rows[place + 1];
-        half <= written ? write_half : halves[place + 1];
+  assign own_hit = |own_after;
+
+  // lowest set bit, one-hot
+  always_comb begin
+    chosen = '0;
+    for (int group = GROUPS - 1; group >= 0; group--) begin
+      if (|ahead ? ahead[group] : summary[group]) begin
+        chosen = '0;
+        chosen[group] = 1'b1;
       end
     end
   end
 
-  // SCAN
-  // A row that finds the queue full is left to a scan over every row, which
-  // runs while the queue is empty and looks at the first queue of each row.
-  // Overflow during a pass asks for one more.
-  logic                scan_wanted;
-  logic                scanning;
-  logic [ROW_BITS-1:0] scan_row;
-  logic                overflow;
+  always_comb begin
+    chosen_word = '0;
+    chosen_group = '0;
+    for (int group = 0; group < GROUPS; group++) begin
+      chosen_word |= {GROUP_ROWS{chosen[group]}} & wanted[group*GROUP_ROWS +: GROUP_ROWS];
+      chosen_group |= {HIGH_BITS{chosen[group]}} & HIGH_BITS'(group);
+    end
+  end
 
-  assign overflow = write & !present & !push;
+  always_comb begin
+    own_first = '0;
+    chosen_first = '0;
+    for (int low = GROUP_ROWS - 1; low >= 0; low--) begin
+      if (own_after[low]) begin
+        own_first = GROUP_BITS'(low);
+      end
+      if (chosen_word[low]) begin
+        chosen_first = GROUP_BITS'(low);
+      end
+    end
+  end
 
+  // Right after a take the taken row still shows its bit, and comes last in
+  // the order, so it is offered only when no other row wants a look.
+  assign others = own_hit | (|(summary & ~own_select)) | (|(own_word & ~(from_low & ~(from_low << 1))));
+  assign found = taken ? others : (|summary);
+  assign next_row = own_hit ? {own_group, own_first} : {chosen_group, chosen_first};
+
+  // PICK
+  // The pick is registered and stays until it is taken, even when a row
+  // nearer the pointer sets its bit meanwhile. The next one comes from the
+  // bits as they stand in the cycle after the take, so it is offered 2 cycles
+  // after the take.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      scan_wanted <= 1'b0;
-      scanning <= 1'b0;
-      scan_row <= '0;
+      last_row <= '1;
+      from_group <= GROUPS'(1) << (GROUPS - 1);
+      from_low <= GROUP_ROWS'(1) << (GROUP_ROWS - 1);
+      pick_ready <= 1'b0;
+      taken <= 1'b0;
     end else begin
-      if (overflow) begin
-        scan_wanted <= 1'b1;
-      end else if (!scanning && !queued && scan_enable) begin
-        scan_wanted <= 1'b0;
-      end
-      if (!scanning && !queued && scan_enable && scan_wanted) begin
-        scanning <= 1'b1;
-        scan_row <= '0;
-      end else if (taken_scan) begin
-        scan_row <= scan_row + 1'b1;
-        scanning <= (scan_row != ROW_BITS'(ROWS - 1));
+      taken <= pick_take;
+      if (pick_take) begin
+        last_row <= pick_row;
+        from_group <= {GROUPS{1'b1}} << pick_row[ROW_BITS-1:GROUP_BITS];
+        from_low <= {GROUP_ROWS{1'b1}} << pick_row[GROUP_BITS-1:0];
       end
+      pick_ready <= pick_ready ? !pick_take : found;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!pick_ready) begin
+      pick_row <= next_row;
     end
   end
 
-  assign pick_valid = scan_enable & (queued | scanning);
-  assign pick_row = queued ? rows[0] : scan_row;
-  assign pick_half = queued & halves[0];
+  assign pick_valid = scan_enable & pick_ready;
+  assign pick_half = halves[pick_row];
 
 endmodule
diff -ruN a/rtl/rxp_ring_index.sv b/rtl/rxp_ring_index.sv
--- a/rtl/rxp_ring_index.sv
+++ b/rtl/rxp_ring_index.sv
@@ -36,7 +36,7 @@
   output logic                         look_take,
   output logic                         look_write,       // a queue of the row still wants a look
   output logic [QUEUE_BITS-2:0]        look_write_row,
-  output logic                         look_write_half,  // the first queue of that row that does
+  output logic                         look_write_half,  // the queue of that row to look at next
 
   // descriptor requests into this slice's request queue
   input  logic                         request_enable,
@@ -246,16 +246,26 @@
   end
 
   // ISSUE
+  typedef enum logic [1:0] {
+    CLASS_NONE,
+    CLASS_CONFIG,
+    CLASS_REPORT,
+    CLASS_LOOK
+  } issue_class_t;
+
   logic                issue_free;
   logic                cfg_busy;
   logic                waiting;         // a held op waits for a flush report
   logic                cfg_pending;
   logic                look_reservable;
+  logic                cfg_can;
   logic                cfg_go;
   logic                report_can;
   logic                look_can;
   logic                report_go;
   logic                prefer_look;
+  logic                no_holder;
+  issue_class_t        holder;          // the one class allowed to issue, if any
   logic                issue;
   op_t                 issue_op;
 
@@ -263,16 +273,22 @@
   assign cfg_pending = cfg_valid & !cfg_busy & !waiting;
   assign look_reservable = request_enable & request_free & item_free;
 
-  assign cfg_go = issue_free & cfg_pending & item_free
-                  & !(s2_valid && read_op.row == cfg_queue[QUEUE_BITS-1:1]);
+  assign cfg_can = cfg_pending & item_free & !(s2_valid && read_op.row == cfg_queue[QUEUE_BITS-1:1]);
   assign report_can = report_valid & !(s2_valid && read_op.row == report_queue[QUEUE_BITS-1:1]);
   assign look_can = look_valid & look_reservable & !(s2_valid && read_op.row == look_row);
-  assign report_go = issue_free & !cfg_go & report_can & !(look_can & prefer_look);
-  assign look_take = issue_free & !cfg_go & look_can & !(report_can & !prefer_look);
+
+  assign no_holder = (holder == CLASS_NONE);
+  assign cfg_go = issue_free & cfg_can & (no_holder | holder == CLASS_CONFIG);
+  assign report_go = issue_free & report_can
+                     & ((holder == CLASS_REPORT) | (no_holder & !cfg_can & !(look_can & prefer_look)));
+  assign look_take = issue_free & look_can
+                     & ((holder == CLASS_LOOK) | (no_holder & !cfg_can & !(report_can & !prefer_look)));
   assign report_ready = report_go;
   assign issue = cfg_go | report_go | look_take;
 
-  assign reserve_request = look_take | (report_go & look_reservable);
+  // A report reserves the request entry only while the look map offers no
+  // pick, so that the entry, once free, goes to the pick.
+  assign reserve_request = look_take | (report_go & look_reservable & !look_valid);
   assign reserve_item = cfg_go | reserve_request;
 
   always_comb begin
@@ -325,6 +341,82 @@
     end
   end
 
+  // HOLDER
+  // A class whose op was offered in a free cycle and did not issue, for
+  // whatever reason, sets its missed flag. With no holder, the first class
+  // with its flag set after the last holder, in the order configuration op,
+  // report, look, holds the issue until it has issued or has nothing pending.
+  // Only the holder issues or reserves meanwhile. A report and a look of one
+  // row would otherwise take turns and keep a configuration op to that row
+  // out for good. A look has nothing pending while issue is disabled, so that
+  // BIST's wait for an empty completion stream is not held up by a look.
+  logic         cfg_offered;
+  logic         report_offered;
+  logic         look_offered;
+  logic         cfg_missed;
+  logic         report_missed;
+  logic         look_missed;
+  logic         cfg_left;               // missed and not issued in this cycle
+  logic         report_left;
+  logic         look_left;
+  logic         holder_done;
+  issue_class_t last_holder;
+  issue_class_t next_holder;
+
+  assign cfg_offered = issue_free & cfg_pending & item_free;
+  assign report_offered = issue_free & report_valid;
+  assign look_offered = issue_free & look_valid & look_reservable;
+
+  assign cfg_left = cfg_missed & !cfg_go;
+  assign report_left = report_missed & !report_go;
+  assign look_left = look_missed & !look_take;
+
+  assign holder_done = ((holder == CLASS_CONFIG) & (cfg_go | !cfg_pending))
+                       | ((holder == CLASS_REPORT) & (report_go | !report_valid))
+                       | ((holder == CLASS_LOOK) & (look_take | !look_valid | !request_enable));
+
+  always_comb begin
+    next_holder = CLASS_NONE;
+    case (last_holder)
+      CLASS_CONFIG: begin
+        if (report_left) next_holder = CLASS_REPORT;
+        else if (look_left) next_holder = CLASS_LOOK;
+        else if (cfg_left) next_holder = CLASS_CONFIG;
+      end
+      CLASS_REPORT: begin
+        if (look_left) next_holder = CLASS_LOOK;
+        else if (cfg_left) next_holder = CLASS_CONFIG;
+        else if (report_left) next_holder = CLASS_REPORT;
+      end
+      default: begin
+        if (cfg_left) next_holder = CLASS_CONFIG;
+        else if (report_left) next_holder = CLASS_REPORT;
+        else if (look_left) next_holder = CLASS_LOOK;
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_missed <= 1'b0;
+      report_missed <= 1'b0;
+      look_missed <= 1'b0;
+      holder <= CLASS_NONE;
+      last_holder <= CLASS_LOOK;
+    end else begin
+      cfg_missed <= cfg_pending & !cfg_go & (cfg_missed | cfg_offered);
+      report_missed <= report_valid & !report_go & (report_missed | report_offered);
+      look_missed <= look_valid & request_enable & !look_take & (look_missed | look_offered);
+
+      if (no_holder) begin
+        holder <= next_holder;
+      end else if (holder_done) begin
+        holder <= CLASS_NONE;
+        last_holder <= holder;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       s1_valid <= 1'b0;
@@ -627,10 +719,12 @@
   assign cfg_done = s3_valid & (kind.ring | kind.enable | kind.doorbell) & !held;
 
   // LOOK MAP
-  // The row is offered again while either of its queues wants a look.
+  // The row is offered again while either of its queues wants a look. When
+  // both do, the write names the queue other than the op's, so a queue that
+  // keeps asking cannot hold its neighbour off.
   assign look_write = s4_valid & (low_entry.state.want_look | high_entry.state.want_look);
   assign look_write_row = update_op.row;
-  assign look_write_half = !low_entry.state.want_look;
+  assign look_write_half = high_entry.state.want_look & !(low_entry.state.want_look & update_op.half);
 
   // REQUEST
   assign request_push = request;

diff -ruN a/rtl/rxp_look_map.sv b/rtl/rxp_look_map.sv
--- a/rtl/rxp_look_map.sv
+++ b/rtl/rxp_look_map.sv
@@ -1,4 +1,4 @@
-// Rows of one slice's ring index that hold a queue wanting a look, kept in a short queue with a full scan behind it.
+// Rows of one slice's ring index that hold a queue wanting a look, kept in a short queue beside a scan of every row.
 module rxp_look_map #(
   parameter int ROW_BITS = 8,
   parameter int DEPTH = 4
@@ -9,7 +9,7 @@
   input  logic                scan_enable,     // low until the clearing sweep has ended
   input  logic                write,           // a row was written back with a queue that wants a look
   input  logic [ROW_BITS-1:0] write_row,
-  input  logic                write_half,      // the first queue of the row that wants a look
+  input  logic                write_half,      // the queue of the row to look at next
   output logic                pick_valid,
   output logic [ROW_BITS-1:0] pick_row,
   output logic                pick_half,
@@ -27,26 +27,37 @@
   logic                           push;
   logic                           pop;
   logic [COUNT_BITS-1:0]          write_place;
+  logic                           scan_keeps;
+  logic                           offered;
 
   // ROW QUEUE
   // The want bits live in the macro rows, so this queue only names rows to
   // look at soon, each with the queue that wanted a look when it was written.
   // A row is queued once, and keeps the queue of its first write. A look at a
-  // queue that no longer wants one writes the row back, which queues it
-  // again for the other queue. A taken pick leaves one cycle later, which the
-  // ring index cannot see because it never issues two ops in a row. A push in
-  // that cycle lands one place lower. Where the pick came from is registered
-  // with it, because a push in the cycle of a scan's pick must stay queued.
-  logic taken_queued;
-  logic taken_scan;
+  // row that still wants one writes it back, which queues it again. A taken
+  // pick leaves one cycle later, which the ring index cannot see because it
+  // never issues two ops in a row. A push in that cycle lands one place lower.
+  // Where the pick came from is registered with it, because a push in the
+  // cycle of a scan's pick must stay queued.
+  logic                scan_wanted;
+  logic                scanning;
+  logic [ROW_BITS-1:0] scan_row;
+  logic                scan_half;
+  logic                scan_again;      // the row gets a second look from the scan
+  logic [2:0]          scan_flight;     // the scan's look on its way to S4
+  logic                scan_waits;
+  logic                scan_turn;
+  logic                pick_scan;
+  logic                taken_queued;
+  logic                taken_scan;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       taken_queued <= 1'b0;
       taken_scan <= 1'b0;
     end else begin
-      taken_queued <= pick_take & queued;
-      taken_scan <= pick_take & !queued;
+      taken_queued <= pick_take & !pick_scan;
+      taken_scan <= pick_take & pick_scan;
     end
   end
 
@@ -59,10 +70,13 @@
     end
   end
 
+  // A write that the scan keeps for its second look is not queued.
+  assign offered = write & !scan_keeps;
+
   // Whether anything is queued is kept in a flag beside the count, because
   // the ring index's choice of op starts from it.
   assign pop = taken_queued;
-  assign push = write & !present & ((count != COUNT_BITS'(DEPTH)) | pop);
+  assign push = offered & !present & ((count != COUNT_BITS'(DEPTH)) | pop);
   assign write_place = count - COUNT_BITS'(pop);
 
   always_ff @(posedge clk) begin
@@ -106,39 +120,65 @@
   end
 
   // SCAN
-  // A row that finds the queue full is left to a scan over every row, which
-  // runs while the queue is empty and looks at the first queue of each row.
-  // Overflow during a pass asks for one more.
-  logic                scan_wanted;
-  logic                scanning;
-  logic [ROW_BITS-1:0] scan_row;
-  logic                overflow;
-
-  assign overflow = write & !present & !push;
+  // A row that finds the queue full is left to a scan over every row, and
+  // overflow during a pass asks for one more. The scan looks at the first
+  // queue of a row, then again at the queue that the write of that look
+  // names, if any, so both queues of a row are seen in one pass. That write
+  // comes exactly four cycles after the pick, when the ring index's op
+  // reaches S4, and the scan offers no pick until it has seen it.
+  // While rows are queued the scan takes every second pick. A queue that
+  // never empties would otherwise hold the scan back without a bound.
+  logic overflow;
+  logic scan_start;
+  logic scan_back;
+
+  assign overflow = offered & !present & !push;
+  assign scan_start = !scanning & scan_wanted & scan_enable;
+  assign scan_back = scan_flight[2];
+  assign scan_keeps = scan_back & write & !scan_again;
+  assign scan_waits = taken_scan | (scan_flight != '0);
+  assign pick_scan = scanning & !scan_waits & (!queued | scan_turn);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scan_wanted <= 1'b0;
       scanning <= 1'b0;
       scan_row <= '0;
+      scan_half <= 1'b0;
+      scan_again <= 1'b0;
+      scan_flight <= '0;
+      scan_turn <= 1'b0;
     end else begin
+      scan_flight <= {scan_flight[1:0], taken_scan};
       if (overflow) begin
         scan_wanted <= 1'b1;
-      end else if (!scanning && !queued && scan_enable) begin
+      end else if (scan_start) begin
         scan_wanted <= 1'b0;
       end
-      if (!scanning && !queued && scan_enable && scan_wanted) begin
+      if (scan_start) begin
         scanning <= 1'b1;
         scan_row <= '0;
-      end else if (taken_scan) begin
+        scan_half <= 1'b0;
+        scan_again <= 1'b0;
+      end else if (scan_keeps) begin
+        scan_half <= write_half;
+        scan_again <= 1'b1;
+      end else if (scan_back) begin
         scan_row <= scan_row + 1'b1;
+        scan_half <= 1'b0;
+        scan_again <= 1'b0;
         scanning <= (scan_row != ROW_BITS'(ROWS - 1));
       end
+      if (taken_queued) begin
+        scan_turn <= 1'b1;
+      end else if (taken_scan) begin
+        scan_turn <= 1'b0;
+      end
     end
   end
 
-  assign pick_valid = scan_enable & (queued | scanning);
-  assign pick_row = queued ? rows[0] : scan_row;
-  assign pick_half = queued & halves[0];
+  assign pick_valid = scan_enable & (queued | (scanning & !scan_waits));
+  assign pick_row = pick_scan ? scan_row : rows[0];
+  assign pick_half = pick_scan ? scan_half : halves[0];
 
 endmodule
diff -ruN a/rtl/rxp_ring_index.sv b/rtl/rxp_ring_index.sv
--- a/rtl/rxp_ring_index.sv
+++ b/rtl/rxp_ring_index.sv
@@ -35,7 +35,7 @@
   output logic                         look_take,
   output logic                         look_write,       // a queue of the row still wants a look
   output logic [QUEUE_BITS-2:0]        look_write_row,
-  output logic                         look_write_half,  // the first queue of that row that does
+  output logic                         look_write_half,  // the queue of that row to look at next
 
   // descriptor requests into this slice's request queue
   input  logic                         request_enable,
@@ -246,6 +246,8 @@
   logic                look_can;
   logic                report_go;
   logic                prefer_look;
+  logic                look_missed;     // the pick lost a free cycle to its row in S2
+  logic                look_due;
   logic                issue;
   op_t                 issue_op;
 
@@ -253,7 +255,12 @@
   assign cfg_pending = cfg_valid & !cfg_busy & !waiting;
   assign look_reservable = request_enable & request_free & item_free;
 
-  assign cfg_go = issue_free & cfg_pending & item_free
+  // A pick that lost a free cycle to its row in S2 goes ahead of the next
+  // configuration op. Otherwise configuration ops to its row, one every four
+  // cycles, would hold it off for as long as they come.
+  assign look_due = look_missed & look_valid & look_reservable;
+
+  assign cfg_go = issue_free & cfg_pending & item_free & !look_due
                   & !(s2_valid && read_op.row == cfg_queue[QUEUE_BITS-1:1]);
   assign report_can = report_valid & !(s2_valid && read_op.row == report_queue[QUEUE_BITS-1:1]);
   assign look_can = look_valid & look_reservable & !(s2_valid && read_op.row == look_row);
@@ -262,7 +269,9 @@
   assign report_ready = report_go;
   assign issue = cfg_go | report_go | look_take;
 
-  assign reserve_request = look_take | (report_go & look_reservable);
+  // A report reserves the request entry only while the look map offers no
+  // pick, so that the entry, once free, goes to the pick.
+  assign reserve_request = look_take | (report_go & look_reservable & !look_valid);
   assign reserve_item = cfg_go | reserve_request;
 
   always_comb begin
@@ -291,6 +300,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       prefer_look <= 1'b0;
+      look_missed <= 1'b0;
       cfg_busy <= 1'b0;
       waiting <= 1'b0;
     end else begin
@@ -299,6 +309,11 @@
       end else if (look_take) begin
         prefer_look <= 1'b0;
       end
+      if (look_take) begin
+        look_missed <= 1'b0;
+      end else if (issue_free && look_valid && look_reservable && !look_can) begin
+        look_missed <= 1'b1;
+      end
       if (cfg_go) begin
         cfg_busy <= 1'b1;
       end else if (cfg_done || held) begin
@@ -584,10 +599,12 @@
   assign cfg_done = s3_valid & (kind.ring | kind.enable | kind.doorbell) & !held;
 
   // LOOK MAP
-  // The row is offered again while either of its queues wants a look.
+  // The row is offered again while either of its queues wants a look. When
+  // both do, the queue other than the op's is named, so that a queue that
+  // keeps wanting looks cannot hold its neighbour off.
   assign look_write = s4_valid & (low_entry.state.want_look | high_entry.state.want_look);
   assign look_write_row = update_op.row;
-  assign look_write_half = !low_entry.state.want_look;
+  assign look_write_half = high_entry.state.want_look & !(low_entry.state.want_look & update_op.half);
 
   // REQUEST
   assign request_push = request;

module rxp_look_probe #(
  parameter int SLICE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       s3_valid,
  input logic       held,
  input logic [7:0] row,
  input logic       half,
  input logic       look_now,
  input logic       old_want,
  input logic       next_want,
  input logic       report_valid,
  input logic       report_ready,
  input logic       cfg_pending,
  input logic       cfg_go,
  input logic       look_take,
  input logic       look_write,
  input logic       request_enable,
  input logic       port_stalled,      // dr_valid high and dr_ready low at the top
  input logic       items_full
);

  localparam int QUEUES = 512;

  logic excluded;
  assign excluded = port_stalled | !request_enable | items_full;

  // CYCLE COUNTS
  longint cycle = 0;
  longint excluded_cycles = 0;
  always @(posedge clk) begin
    cycle++;
    if (excluded) excluded_cycles++;
  end

  // LOOK LATENCY
  // A want is timed from the S3 that sets it, or from the S3 of a look that
  // leaves it set, to the S3 of the queue's next look.
  longint asked [QUEUES];
  longint asked_excluded [QUEUES];
  longint latency_most = -1;
  longint latency_raw_most = -1;
  int     latency_queue = -1;
  longint looks = 0;
  initial for (int k = 0; k < QUEUES; k++) asked[k] = -1;

  always @(posedge clk) begin
    int     queue;
    longint counted;
    if (!rst_n) begin
      for (int k = 0; k < QUEUES; k++) asked[k] = -1;
    end else if (s3_valid && !held) begin
      queue = {row, half};
      if (look_now && asked[queue] >= 0) begin
        counted = (cycle - asked[queue]) - (excluded_cycles - asked_excluded[queue]);
        looks++;
        if (counted > latency_most) begin
          latency_most = counted;
          latency_queue = SLICE * QUEUES + queue;
        end
        if (cycle - asked[queue] > latency_raw_most) latency_raw_most = cycle - asked[queue];
      end
      if (next_want && (look_now || !old_want || asked[queue] < 0)) begin
        asked[queue] = cycle;
        asked_excluded[queue] = excluded_cycles;
      end else if (!next_want) begin
        asked[queue] = -1;
      end
    end
  end

  // WAITS AT THE ISSUE
  // Both count the cycles in which the op is pending and not issued, less
  // the excluded cycles.
  longint report_wait = 0;
  longint report_wait_most = 0;
  longint config_wait = 0;
  longint config_wait_most = 0;
  always @(posedge clk) begin
    if (!rst_n || !report_valid) report_wait = 0;
    else if (report_ready) begin
      if (report_wait > report_wait_most) report_wait_most = report_wait;
      report_wait = 0;
    end else if (!excluded) report_wait++;

    if (!rst_n || !cfg_pending) config_wait = 0;
    else if (cfg_go) begin
      if (config_wait > config_wait_most) config_wait_most = config_wait;
      config_wait = 0;
    end else if (!excluded) config_wait++;
  end

  // MAP WRITE AFTER A TAKE
  // The patched map clears a taken row's bit through its write port in the
  // cycle after the take, so a write in that cycle would be lost.
  logic   took = 1'b0;
  longint late_writes = 0;
  always @(posedge clk) begin
    if (!rst_n) took <= 1'b0;
    else begin
      if (took && look_write) begin
        late_writes++;
        $display("- look probe slice %0d: map write in the cycle after a take, cycle %0d", SLICE, cycle);
      end
      took <= look_take;
    end
  end

  // SUMMARY
  final begin
    int left;
    left = 0;
    for (int k = 0; k < QUEUES; k++) begin
      if (asked[k] >= 0) begin
        left++;
        $display("- look probe slice %0d: queue %0d still wants a look, asked at cycle %0d", SLICE, SLICE * QUEUES + k, asked[k]);
      end
    end
    $display("- look probe slice %0d: latency %0d queue %0d raw %0d looks %0d report_wait %0d config_wait %0d left %0d late_writes %0d",
             SLICE, latency_most, latency_queue, latency_raw_most, looks, report_wait_most, config_wait_most, left, late_writes);
  end

endmodule

bind rxp_ring_index rxp_look_probe #(.SLICE(SLICE)) u_look_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .s3_valid       (s3_valid),
  .held           (held),
  .row            (update_op.row),
  .half           (half),
  .look_now       (look_now),
  .old_want       (old.want_look),
  .next_want      (next.want_look),
  .report_valid   (report_valid),
  .report_ready   (report_ready),
  .cfg_pending    (cfg_pending),
  .cfg_go         (cfg_go),
  .look_take      (look_take),
  .look_write     (look_write),
  .request_enable (request_enable),
  .port_stalled   (rxp_top.dr_valid & !rxp_top.dr_ready),
  .items_full     (u_item_fifo.count == 2'd2)
);

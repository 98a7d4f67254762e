// Pending consumption counts of the slice's queues and their reports, one queue a transfer.
module rxp_report
  import rxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_all,

  // UPDATES FROM S3
  input  logic                  count_inc,
  input  logic                  count_clear,    // a configuration was applied
  input  logic [QUEUE_BITS-1:0] count_queue,

  // REPORT PORT
  output logic                  qr_valid,
  input  logic                  qr_ready,
  output logic [QUEUE_BITS-1:0] qr_queue,
  output logic [COUNT_BITS-1:0] qr_count,
  output logic                  qr_flush
);

  // Counts saturate at their largest value, which the credit protocol never reaches because a queue
  // holds at most D descriptors.
  localparam int PENDING_BITS = $clog2(DESC_PER_QUEUE + 1);
  localparam int STATUS_BITS = PENDING_BITS + 1;
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = QUEUES / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);

  // A queue's status is its flush mark above its count, and it waits for a report while any bit is set.
  logic [GROUP_SIZE-1:0][STATUS_BITS-1:0] status [GROUPS];
  logic                                   report;

  // The search for the next pending queue takes four registered steps: group flags, group, the
  // group's status, member. The status that is reported was read two cycles earlier, so the
  // report is dropped when its queue changed since, and the search comes back to the queue.

  // STEP 1 GROUP FLAGS
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_pending;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |status[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= '0;
    end else begin
      group_pending <= group_any;
    end
  end

  // STEP 2 GROUP, ROUND ROBIN
  logic                  group_valid;
  logic [GROUP_BITS-1:0] group_pick;
  logic [GROUPS-1:0]     group_later;
  logic                  group_found;
  logic [GROUP_BITS-1:0] group_next;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_later[group] = group_pending[group] & (GROUP_BITS'(group) > group_pick);
    end
  end

  always_comb begin
    group_found = 1'b0;
    group_next = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_pending[group]) begin
        group_found = 1'b1;
        group_next = GROUP_BITS'(group);
      end
    end
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_later[group]) begin
        group_next = GROUP_BITS'(group);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pick <= '0;
    end else begin
      group_valid <= group_found;
      if (group_found) begin
        group_pick <= group_next;
      end
    end
  end

  // STEP 3 THE GROUP'S STATUS
  logic                                   members_valid;
  logic [GROUP_BITS-1:0]                  members_group;
  logic [GROUP_SIZE-1:0][STATUS_BITS-1:0] members_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members_valid <= 1'b0;
      members_group <= '0;
    end else begin
      members_valid <= group_valid;
      members_group <= group_pick;
    end
  end

  // The copied status is data behind members_valid and needs no reset.
  always_ff @(posedge clk) begin
    members_status <= status[group_pick];
  end

  // STEP 4 MEMBER, ROUND ROBIN WITHIN THE GROUP
  logic                    candidate_valid;
  logic [QUEUE_BITS-1:0]   candidate;
  logic [PENDING_BITS-1:0] candidate_count;
  logic                    candidate_flush;
  logic [GROUP_SIZE-1:0]   members;
  logic [GROUP_SIZE-1:0]   members_later;
  logic                    member_found;
  logic [MEMBER_BITS-1:0]  member_next;
  logic                    same_group;

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      members[member] = |members_status[member];
    end
  end

  assign same_group = candidate[QUEUE_BITS-1:MEMBER_BITS] == members_group;

  always_comb begin
    for (int member = 0; member < GROUP_SIZE; member++) begin
      members_later[member] = members[member] & (~same_group | (MEMBER_BITS'(member) > candidate[MEMBER_BITS-1:0]));
    end
  end

  always_comb begin
    member_found = 1'b0;
    member_next = '0;
    for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
      if (members[member]) begin
        member_found = 1'b1;
        member_next = MEMBER_BITS'(member);
      end
    end
    for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
      if (members_later[member]) begin
        member_next = MEMBER_BITS'(member);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      candidate_count <= '0;
      candidate_flush <= 1'b0;
    end else begin
      candidate_valid <= members_valid & member_found;
      if (members_valid && member_found) begin
        candidate <= {members_group, member_next};
        {candidate_flush, candidate_count} <= members_status[member_next];
      end
    end
  end

  // CHANGES SINCE THE STATUS WAS READ
  logic                  change_valid [2];
  logic [QUEUE_BITS-1:0] change_queue [2];
  logic                  report_valid [2];
  logic [QUEUE_BITS-1:0] report_queue [2];
  logic                  stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int age = 0; age < 2; age++) begin
        change_valid[age] <= 1'b0;
        change_queue[age] <= '0;
        report_valid[age] <= 1'b0;
        report_queue[age] <= '0;
      end
    end else begin
      change_valid[0] <= count_inc | count_clear;
      change_queue[0] <= count_queue;
      report_valid[0] <= report;
      report_queue[0] <= candidate;
      change_valid[1] <= change_valid[0];
      change_queue[1] <= change_queue[0];
      report_valid[1] <= report_valid[0];
      report_queue[1] <= report_queue[0];
    end
  end

  always_comb begin
    stale = 1'b0;
    for (int age = 0; age < 2; age++) begin
      if (change_valid[age] && change_queue[age] == candidate) begin
        stale = 1'b1;
      end
      if (report_valid[age] && report_queue[age] == candidate) begin
        stale = 1'b1;
      end
    end
  end

  // REPORT REGISTERS
  // qr_ready comes late from the channel, so a spare register takes a report when the port
  // register is held, and the choice of report and its clear never waits for qr_ready.
  logic                  spare_valid;
  logic [QUEUE_BITS-1:0] spare_queue;
  logic [COUNT_BITS-1:0] spare_count;
  logic                  spare_flush;
  logic                  port_free;

  // A report clears its status through the one clear port, so it waits for a cycle without a
  // configuration.
  assign report = candidate_valid & ~stale & ~spare_valid & ~count_clear & ~clear_all;
  assign port_free = ~qr_valid | qr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qr_valid <= 1'b0;
      qr_queue <= '0;
      qr_count <= '0;
      qr_flush <= 1'b0;
      spare_valid <= 1'b0;
      spare_queue <= '0;
      spare_count <= '0;
      spare_flush <= 1'b0;
    end else if (clear_all) begin
      // The registers outlive BIST, which resets only the top's side, so the
      // sweep drops a report still waiting in them.
      qr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_free) begin
      qr_valid <= spare_valid | report;
      qr_queue <= spare_valid ? spare_queue : candidate;
      qr_count <= spare_valid ? spare_count : COUNT_BITS'(candidate_count);
      qr_flush <= spare_valid ? spare_flush : candidate_flush;
      spare_valid <= 1'b0;
    end else if (report) begin
      spare_valid <= 1'b1;
      spare_queue <= candidate;
      spare_count <= COUNT_BITS'(candidate_count);
      spare_flush <= candidate_flush;
    end
  end

  // STATUS OF EACH QUEUE
  // A configuration clears the count and sets the flush mark, a report clears both, and a take in
  // the same cycle as either counts one.
  logic                  clear_one;
  logic [QUEUE_BITS-1:0] clear_queue;

  assign clear_one = count_clear | report;
  assign clear_queue = count_clear ? count_queue : candidate;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_status
    localparam int GROUP = queue / GROUP_SIZE;
    localparam int MEMBER = queue % GROUP_SIZE;
    logic                    hit_inc;
    logic                    hit_clear;
    logic [PENDING_BITS-1:0] base;
    logic [PENDING_BITS-1:0] count;
    logic                    flush;

    assign hit_inc = count_inc & (count_queue == QUEUE_BITS'(queue));
    assign hit_clear = clear_all | (clear_one & (clear_queue == QUEUE_BITS'(queue)));
    assign base = hit_clear ? '0 : count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        flush <= 1'b0;
      end else begin
        if (hit_inc && base != '1) begin
          count <= base + 1'b1;
        end else begin
          count <= base;
        end
        if (hit_clear) begin
          flush <= count_clear & ~clear_all;
        end
      end
    end

    assign status[GROUP][MEMBER] = {flush, count};
  end

  // INVARIANTS
  property report_has_content;
    @(posedge clk) disable iff (!rst_n)
      report |-> (candidate_count != '0) || candidate_flush;
  endproperty

  assert property (report_has_content);

endmodule

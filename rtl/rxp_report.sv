// Pending consumption counts of the slice's queues and their reports, one queue a transfer.
module rxp_report
  import rxp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_all,

  // UPDATES FROM S3
  input  logic                  count_inc,
  input  logic                  count_clear,
  input  logic [QUEUE_BITS-1:0] count_queue,

  // REPORT PORT
  output logic                  qr_valid,
  input  logic                  qr_ready,
  output logic [QUEUE_BITS-1:0] qr_queue,
  output logic [COUNT_BITS-1:0] qr_count
);

  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = QUEUES / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);

  logic [COUNT_BITS-1:0] count [QUEUES];
  logic [QUEUES-1:0]     pending;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      pending[queue] = |count[queue];
    end
  end

  // The search for the next pending queue runs over three registered steps: group flags, group, member.

  // STEP 1 GROUP FLAGS
  logic [GROUPS-1:0] group_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_pending[group] <= |pending[group*GROUP_SIZE +: GROUP_SIZE];
      end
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

  // STEP 3 MEMBER, ROUND ROBIN WITHIN THE GROUP
  logic                   member_valid;
  logic [QUEUE_BITS-1:0]  candidate;
  logic [GROUP_SIZE-1:0]  members;
  logic [GROUP_SIZE-1:0]  members_later;
  logic                   member_found;
  logic [MEMBER_BITS-1:0] member_next;
  logic                   same_group;

  assign members = pending[group_pick*GROUP_SIZE +: GROUP_SIZE];
  assign same_group = candidate[QUEUE_BITS-1:MEMBER_BITS] == group_pick;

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
      member_valid <= 1'b0;
      candidate <= '0;
    end else begin
      member_valid <= group_valid & member_found;
      if (group_valid && member_found) begin
        candidate <= {group_pick, member_next};
      end
    end
  end

  // REPORT REGISTER
  logic [COUNT_BITS-1:0] candidate_count;
  logic                  report;

  // The count is read and cleared in the cycle the report is loaded, so none is lost or sent twice.
  assign candidate_count = count[candidate];
  assign report = member_valid & (candidate_count != '0) & (~qr_valid | qr_ready) & ~clear_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qr_valid <= 1'b0;
      qr_queue <= '0;
      qr_count <= '0;
    end else if (report) begin
      qr_valid <= 1'b1;
      qr_queue <= candidate;
      qr_count <= candidate_count;
    end else if (qr_ready) begin
      qr_valid <= 1'b0;
    end
  end

  // COUNTS
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_count
    logic                  hit_inc;
    logic                  hit_clear;
    logic [COUNT_BITS-1:0] base;

    assign hit_inc = count_inc & (count_queue == QUEUE_BITS'(queue));
    assign hit_clear = (count_clear & (count_queue == QUEUE_BITS'(queue))) | (report & (candidate == QUEUE_BITS'(queue)));
    assign base = hit_clear ? '0 : count[queue];

    // Counts saturate, which the credit protocol never reaches because a queue holds at most D descriptors.
    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        count[queue] <= '0;
      end else if (hit_inc && base != '1) begin
        count[queue] <= base + 1'b1;
      end else begin
        count[queue] <= base;
      end
    end
  end

endmodule

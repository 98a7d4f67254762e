// Prefetch scheduler: look maps, per-slice request queues and the descriptor read port.
module rxp_prefetch
  import rxp_pkg::*;
#(
  parameter int REQUEST_DEPTH = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,            // datapath reset
  input  logic                                   test_mode,
  input  logic                                   issue_enable,     // low holds back new reads

  // look maps, one per slice
  input  logic [SLICES-1:0]                      swept,
  input  logic [SLICES-1:0]                      look_write,
  input  logic [SLICES-1:0][QUEUE_BITS-2:0]      look_write_row,
  input  logic [SLICES-1:0]                      look_write_half,
  output logic [SLICES-1:0]                      look_valid,
  output logic [SLICES-1:0][QUEUE_BITS-2:0]      look_row,
  output logic [SLICES-1:0]                      look_half,
  input  logic [SLICES-1:0]                      look_take,

  // requests from the ring indices
  input  logic [SLICES-1:0]                      request_push,
  input  logic [SLICES-1:0][ADDR_BITS-1:0]       request_base,
  input  logic [SLICES-1:0][INDEX_BITS-2:0]      request_position,
  input  logic [SLICES-1:0][COUNT_BITS-1:0]      request_count,
  input  logic [SLICES-1:0][TAG_BITS-1:0]        request_tag,
  output logic [SLICES-1:0]                      request_pop,

  // descriptor read port
  output logic                                   dr_valid,
  input  logic                                   dr_ready,
  output logic [ADDR_BITS-1:0]                   dr_addr,
  output logic [COUNT_BITS-1:0]                  dr_count,
  output logic [TAG_BITS-1:0]                    dr_tag,

  input  logic                                   completion_taken,
  output logic                                   drained,

  // read epochs
  input  logic [SLICES-1:0]                      request_reserved,
  input  logic [SLICES-1:0]                      drain_request,
  output logic                                   read_epoch,
  output logic                                   draining          // new requests stop until the epoch flips
);

  // The slice number of a tag is given by the queue that holds the request.
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int LOCAL_TAG_BITS = TAG_BITS - SLICE_BITS;
  localparam int REQUEST_BITS = ADDR_BITS + INDEX_BITS - 1 + COUNT_BITS + LOCAL_TAG_BITS;
  localparam int OUTSTANDING_BITS = 14;

  // LOOK MAPS AND REQUEST QUEUES
  logic [SLICES-1:0]                   head_valid;
  logic [SLICES-1:0][REQUEST_BITS-1:0] head_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    rxp_look_map #(
      .ROW_BITS (QUEUE_BITS - 1)
    ) u_look_map (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .scan_enable (swept[slice]),
      .write       (look_write[slice]),
      .write_row   (look_write_row[slice]),
      .write_half  (look_write_half[slice]),
      .pick_valid  (look_valid[slice]),
      .pick_row    (look_row[slice]),
      .pick_half   (look_half[slice]),
      .pick_take   (look_take[slice])
    );

    rxp_fifo #(
      .WIDTH (REQUEST_BITS),
      .DEPTH (REQUEST_DEPTH)
    ) u_request_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (request_push[slice]),
      .push_data  ({request_base[slice], request_position[slice], request_count[slice],
                    request_tag[slice][LOCAL_TAG_BITS-1:0]}),
      .pop        (request_pop[slice]),
      .head_valid (head_valid[slice]),
      .head_data  (head_data[slice])
    );
  end

  // ARBITER
  // Slices take turns from the one after the last grant.
  logic [SLICES-1:0]     grant;
  logic [SLICE_BITS-1:0] pointer;
  logic [SLICE_BITS-1:0] granted;
  logic                  load;
  logic [2*SLICES-1:0]   valid_twice;
  logic [SLICES-1:0]     valid_turned;
  logic [SLICES-1:0]     first_turned;
  logic [2*SLICES-1:0]   grant_twice;

  assign valid_twice = {head_valid, head_valid} >> pointer;
  assign valid_turned = valid_twice[SLICES-1:0];
  assign first_turned = valid_turned & (~valid_turned + 1'b1);
  assign grant_twice = {first_turned, first_turned} << pointer;
  assign grant = grant_twice[2*SLICES-1:SLICES];

  always_comb begin
    granted = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        granted = SLICE_BITS'(slice);
      end
    end
  end

  assign load = issue_enable & (head_valid != '0) & (!dr_valid | dr_ready);
  assign request_pop = grant & {SLICES{load}};

  // READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (load) begin
        dr_valid <= 1'b1;
        pointer <= granted + 1'b1;
      end else if (dr_ready) begin
        dr_valid <= 1'b0;
      end
    end
  end

  // The descriptor address is formed once here, after the arbiter, rather
  // than in each ring index.
  logic [ADDR_BITS-1:0]      granted_base;
  logic [INDEX_BITS-2:0]     granted_position;
  logic [COUNT_BITS-1:0]     granted_count;
  logic [LOCAL_TAG_BITS-1:0] granted_tag;
  logic                      read_clk;

  always_comb begin
    {granted_base, granted_position, granted_count, granted_tag} = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        {granted_base, granted_position, granted_count, granted_tag} = head_data[slice];
      end
    end
  end

  rxp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode | !rst_n),
    .gated_clk   (read_clk)
  );

  // The offset reaches bit 17 only, so the upper base bits need just the carry.
  localparam int OFFSET_BITS = INDEX_BITS + 2;

  logic [OFFSET_BITS:0] low_sum;

  assign low_sum = {1'b0, granted_base[OFFSET_BITS-1:0]} + {1'b0, granted_position, 3'b000};

  always_ff @(posedge read_clk) begin
    dr_addr <= {granted_base[ADDR_BITS-1:OFFSET_BITS] + (ADDR_BITS - OFFSET_BITS)'(low_sum[OFFSET_BITS]),
                low_sum[OFFSET_BITS-1:0]};
    dr_count <= granted_count;
    dr_tag <= {granted, granted_tag};
  end

  // OUTSTANDING READS
  // Both port events are registered first, because they arrive late in the
  // cycle. Reads issued and reads retired are counted apart, so each count
  // only steps up and the test for a read out is a compare of the two. A
  // completion that no read accounts for, such as one from before a reset,
  // retires nothing.
  logic [OUTSTANDING_BITS-1:0] issued_count;
  logic [OUTSTANDING_BITS-1:0] retired_count;
  logic                        issued;
  logic                        completed;
  logic                        retired;
  logic                        reads_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      completed <= 1'b0;
    end else begin
      issued <= dr_valid & dr_ready;
      completed <= completion_taken;
    end
  end

  assign reads_out = (issued_count != retired_count);
  assign retired = completed & (reads_out | issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= '0;
      retired_count <= '0;
    end else begin
      if (issued) begin
        issued_count <= issued_count + 1'b1;
      end
      if (retired) begin
        retired_count <= retired_count + 1'b1;
      end
    end
  end

  assign drained = !reads_out & !issued & !dr_valid;

  // READ EPOCH
  // The epoch flips, and a drain ends, in a cycle in which no read can be out
  // or on its way: none may be pushed at a ring index's S3, none waits in a
  // request queue, on dr_ or at the host. It flips only for a drain or after
  // a read was sent since the last flip. Flipping in every quiet cycle could
  // bring a refused look back to the parity that refused it, on every retry.
  logic reads_quiet;
  logic sent_since_flip;
  logic flip;

  assign reads_quiet = (request_reserved == '0) & (head_valid == '0) & drained;
  assign flip = reads_quiet & (draining | sent_since_flip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_epoch <= 1'b0;
      draining <= 1'b0;
      sent_since_flip <= 1'b0;
    end else begin
      read_epoch <= read_epoch ^ flip;
      draining <= !flip & (draining | (drain_request != '0));
      sent_since_flip <= !flip & (sent_since_flip | load);
    end
  end

endmodule

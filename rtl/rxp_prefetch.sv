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
  input  logic [SLICES-1:0]                      look_write_value,
  output logic [SLICES-1:0]                      look_valid,
  output logic [SLICES-1:0][QUEUE_BITS-2:0]      look_row,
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
  output logic                                   drained
);

  localparam int REQUEST_BITS = ADDR_BITS + INDEX_BITS - 1 + COUNT_BITS + TAG_BITS;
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
      .scan_enable (swept[slice]),
      .write       (look_write[slice]),
      .write_row   (look_write_row[slice]),
      .write_value (look_write_value[slice]),
      .pick_valid  (look_valid[slice]),
      .pick_row    (look_row[slice]),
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
      .push_data  ({request_base[slice], request_position[slice], request_count[slice], request_tag[slice]}),
      .pop        (request_pop[slice]),
      .head_valid (head_valid[slice]),
      .head_data  (head_data[slice])
    );
  end

  // ARBITER
  logic [SLICES-1:0]        grant;
  logic [$clog2(SLICES)-1:0] pointer;
  logic [$clog2(SLICES)-1:0] granted;
  logic                     load;

  always_comb begin
    grant = '0;
    granted = pointer;
    for (int offset = SLICES - 1; offset >= 0; offset--) begin
      if (head_valid[pointer + offset[$clog2(SLICES)-1:0]]) begin
        granted = pointer + offset[$clog2(SLICES)-1:0];
      end
    end
    grant[granted] = head_valid[granted];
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
  logic [ADDR_BITS-1:0]  granted_base;
  logic [INDEX_BITS-2:0] granted_position;
  logic [COUNT_BITS-1:0] granted_count;
  logic [TAG_BITS-1:0]   granted_tag;
  logic                  read_clk;

  assign {granted_base, granted_position, granted_count, granted_tag} = head_data[granted];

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
    dr_tag <= granted_tag;
  end

  // OUTSTANDING READS
  // Both port events are registered first, because they arrive late in the
  // cycle. A completion that no read accounts for, such as one from before a
  // reset, leaves the count at zero.
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        issued;
  logic                        completed;
  logic                        retired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      completed <= 1'b0;
    end else begin
      issued <= dr_valid & dr_ready;
      completed <= completion_taken;
    end
  end

  assign retired = completed & ((outstanding != '0) | issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(issued) - OUTSTANDING_BITS'(retired);
    end
  end

  assign drained = (outstanding == '0) & !issued & !dr_valid;

endmodule

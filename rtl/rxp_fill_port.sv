// Fill register beside a slice, giving out one fill, notice or configuration per transfer.
module rxp_fill_port
  import rxp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,         // datapath reset
  input  logic                                test_mode,

  // an entry from the completion stage
  input  logic                                bus_load,
  input  logic [QUEUE_BITS-1:0]               bus_queue,
  input  logic [GEN_BITS-1:0]                 bus_gen,
  input  logic [SLOT_BITS-1:0]                bus_slot,
  input  logic [COUNT_BITS-1:0]               bus_count,
  input  logic [DESC_PER_QUEUE*DESC_BITS-1:0] bus_data,

  // a notice or configuration from this slice's ring index
  input  logic                                item_load,
  input  fill_op_t                            item_op,
  input  logic [QUEUE_BITS-1:0]               item_queue,
  input  logic [SLOT_BITS-1:0]                item_slot,
  input  logic [GEN_BITS-1:0]                 item_gen,
  input  logic [3:0]                          item_data,

  output logic                                free,

  output logic                                fl_valid,
  input  logic                                fl_ready,
  output fill_op_t                            fl_op,
  output logic [QUEUE_BITS-1:0]               fl_queue,
  output logic [SLOT_BITS-1:0]                fl_slot,
  output logic [GEN_BITS-1:0]                 fl_gen,
  output logic [DESC_BITS-1:0]                fl_data
);

  localparam int D = DESC_PER_QUEUE;
  localparam int LANE_BITS = (D > 1) ? $clog2(D) : 1;

  logic [COUNT_BITS-1:0]           remaining;
  logic [LANE_BITS-1:0]            lane;
  logic [3:0]                      low_bits;
  logic [D*DESC_BITS-1:4]          high_bits;
  logic [D-1:0][DESC_BITS-1:0]     lanes;
  logic                            sent;
  logic                            last;
  logic                            entry_clk;
  logic                            upper_clk;
  logic                            gates_open;

  assign free = !fl_valid;
  assign sent = fl_valid & fl_ready;
  assign last = (remaining == COUNT_BITS'(1));
  assign lanes = {high_bits, low_bits};
  assign fl_data = lanes[lane];
  assign gates_open = test_mode | !rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
    end else if (bus_load || item_load) begin
      fl_valid <= 1'b1;
    end else if (sent && last) begin
      fl_valid <= 1'b0;
    end
  end

  // ENTRY
  // A descriptor entry is given out lane by lane, the slot moving on by one
  // modulo D. Above its low four bits a notice or configuration leaves the
  // lanes as they were, because the slice reads only those bits.
  rxp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (bus_load | item_load | sent),
    .test_enable (gates_open),
    .gated_clk   (entry_clk)
  );

  rxp_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (gates_open),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (bus_load) begin
      fl_op <= FILL_DESC;
      fl_queue <= bus_queue;
      fl_gen <= bus_gen;
      fl_slot <= bus_slot;
      remaining <= bus_count;
      lane <= '0;
      low_bits <= bus_data[3:0];
    end else if (item_load) begin
      fl_op <= item_op;
      fl_queue <= item_queue;
      fl_gen <= item_gen;
      fl_slot <= item_slot;
      remaining <= COUNT_BITS'(1);
      lane <= '0;
      low_bits <= item_data;
    end else begin
      fl_slot <= (fl_slot == SLOT_BITS'(D - 1)) ? '0 : fl_slot + 1'b1;
      remaining <= remaining - 1'b1;
      lane <= lane + 1'b1;
    end
  end

  always_ff @(posedge upper_clk) begin
    high_bits <= bus_data[D*DESC_BITS-1:4];
  end

endmodule

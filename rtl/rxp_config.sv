// Decoder of configuration packets at the head of the completion stream.
module rxp_config
  import rxp_pkg::*;
(
  input  logic                         head_valid,       // a configuration packet waits at the head
  input  logic [86:0]                  head_data,        // packet fields end at bit 86
  output logic                         head_done,

  output logic [SLICES-1:0]            cfg_valid,
  output config_op_t                   cfg_op,
  output logic [QUEUE_BITS-1:0]        cfg_queue,
  output logic [ADDR_BITS-1:0]         cfg_base,
  output logic [3:0]                   cfg_ring_code,
  output logic [SIZE_CODE_BITS-1:0]    cfg_size_code,
  output logic                         cfg_enable,
  output logic [INDEX_BITS-1:0]        cfg_producer,
  input  logic [SLICES-1:0]            cfg_done
);

  localparam int SLICE_BITS = GLOBAL_QUEUE_BITS - QUEUE_BITS;

  logic [3:0]                   operation;
  logic [GLOBAL_QUEUE_BITS-1:0] queue;
  logic [SLICE_BITS-1:0]        slice;
  logic                         known;

  // FIELDS
  assign operation = head_data[3:0];
  assign queue = head_data[14:4];
  assign slice = queue[GLOBAL_QUEUE_BITS-1:QUEUE_BITS];

  assign cfg_op = config_op_t'(operation);
  assign cfg_queue = queue[QUEUE_BITS-1:0];
  assign cfg_base = head_data[79:16];
  assign cfg_ring_code = head_data[83:80];
  assign cfg_size_code = head_data[86:84];
  assign cfg_enable = head_data[16];
  assign cfg_producer = head_data[31:16];

  // DISPATCH
  // The packet stays at the head until its ring index has written the queue
  // back, so completions behind it reach the slice after its configuration.
  assign known = (operation == CONFIG_RING) | (operation == CONFIG_ENABLE) | (operation == CONFIG_DOORBELL);

  always_comb begin
    cfg_valid = '0;
    cfg_valid[slice] = head_valid & known;
  end

  assign head_done = head_valid & (!known | (cfg_done != '0));

endmodule

// Sizes and encodings shared by the slices and the top.
package rxp_pkg;

  // SIZING
  localparam int DESC_PER_QUEUE = 2;       // descriptors cached per queue, 1 to 4
  localparam int SLICES = 4;
  localparam int QUEUES = 512;             // per slice
  localparam int QUEUE_BITS = 9;
  localparam int GLOBAL_QUEUE_BITS = 11;
  localparam int SLOT_BITS = 2;            // wide enough for four slots
  localparam int COUNT_BITS = 3;           // 0 to 4 descriptors
  localparam int GEN_BITS = 4;
  localparam int INDEX_BITS = 16;
  localparam int LEN_BITS = 14;
  localparam int SIZE_CODE_BITS = 3;
  localparam int DROP_COUNT_BITS = 16;

  // DATA PATH
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;
  localparam int ADDR_BITS = 64;
  localparam int LINE_ADDR_BITS = 58;
  localparam int DESC_BITS = 64;

  // DESCRIPTOR REQUESTS AND COMPLETIONS
  // Below the generation a tag holds the request's count less one and its
  // first slot, one bit each, which limits the top to D of at most 2.
  localparam int TAG_COUNT_BITS = 1;
  localparam int TAG_SLOT_BITS = 1;
  localparam int TAG_BITS = GLOBAL_QUEUE_BITS + GEN_BITS + TAG_COUNT_BITS + TAG_SLOT_BITS;
  localparam int COMPLETION_BITS = 256;

  // SCAN
  localparam int SCAN_CHAINS = 16;         // per slice group
  localparam int TOP_SCAN_CHAINS = 32;     // the top's port registers need more than 16 x 400 flops
  localparam int SCAN_GROUPS = 5;
  localparam int SCAN_PORT_BITS = (SCAN_GROUPS - 1) * SCAN_CHAINS + TOP_SCAN_CHAINS;

  // fill port operations
  typedef enum logic [1:0] {
    FILL_DESC   = 2'd0,
    FILL_EMPTY  = 2'd1,
    FILL_CONFIG = 2'd2
  } fill_op_t;

  // completion stream kinds
  localparam logic CP_KIND_DESC = 1'b0;
  localparam logic CP_KIND_CONFIG = 1'b1;

  // configuration packet operations
  typedef enum logic [3:0] {
    CONFIG_RING     = 4'd1,
    CONFIG_ENABLE   = 4'd2,
    CONFIG_DOORBELL = 4'd3
  } config_op_t;

  // slot states in the cache-state row
  typedef enum logic [1:0] {
    SLOT_EMPTY  = 2'd0,
    SLOT_AWAIT  = 2'd1,
    SLOT_CACHED = 2'd2
  } slot_state_t;

endpackage

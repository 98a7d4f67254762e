// Descriptor cache control, reading every slot of a queue and writing fills in S3 and picking the taken slot in S4.
module rxp_desc_cache
  import rxp_pkg::*;
#(
  localparam int MACROS = 2 * DESC_PER_QUEUE
) (
  // S3 ACCESS
  input  logic                          read,
  input  logic                          write,
  input  logic [QUEUE_BITS-1:0]         queue,
  input  logic [SLOT_BITS-1:0]          slot,
  input  logic [DESC_BITS-1:0]          wdata,

  // S4 SELECTION
  input  logic [SLOT_BITS-1:0]          select_slot,
  input  logic                          select_parity,
  output logic [DESC_BITS-1:0]          desc,

  // MACROS, INDEXED BY SLOT AND QUEUE PARITY
  output logic [MACROS-1:0]             macro_ce,
  output logic [MACROS-1:0]             macro_we,
  output logic [7:0]                    macro_addr,
  output logic [DESC_BITS-1:0]          macro_wdata,
  input  logic [MACROS-1:0][DESC_BITS-1:0] macro_rdata
);

  logic [MACROS-1:0] picked;

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    localparam int SLOT = index / 2;
    localparam int PARITY = index % 2;
    logic mine;

    assign mine = queue[0] == 1'(PARITY);
    assign macro_we[index] = write & mine & (slot == SLOT_BITS'(SLOT));
    assign macro_ce[index] = (read & mine) | macro_we[index];
    assign picked[index] = (select_parity == 1'(PARITY)) & (select_slot == SLOT_BITS'(SLOT));
  end

  assign macro_addr = queue[QUEUE_BITS-1:1];
  assign macro_wdata = wdata;

  // The pick of the taken slot is the only logic behind the macros, an and-or of 2D outputs in front of
  // the take queue's registers.
  always_comb begin
    desc = '0;
    for (int index = 0; index < MACROS; index++) begin
      if (picked[index]) begin
        desc = desc | macro_rdata[index];
      end
    end
  end

endmodule

// Completion stage: turns descriptor completions into per-slice fill entries, buffering them when a fill port is busy.
module rxp_completion
  import rxp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,         // datapath reset, also held through BIST
  input  logic                              bist_rst_n,    // core reset of the BIST engine
  input  logic                              test_mode,
  input  logic                              shift,         // scan shift, macro held idle

  // descriptor completion at the head of the stream
  input  logic                              head_valid,
  input  logic [TAG_BITS-1:0]               head_tag,
  input  logic [DESC_PER_QUEUE*DESC_BITS-1:0] head_data,
  output logic                              head_done,

  // notices and configurations waiting in the ring indices
  input  logic [SLICES-1:0]                 item_valid,
  output logic [SLICES-1:0]                 item_load,

  // fill ports
  input  logic [SLICES-1:0]                 port_free,
  output logic [SLICES-1:0]                 bus_load,
  output logic [QUEUE_BITS-1:0]             bus_queue,
  output logic [GEN_BITS-1:0]               bus_gen,
  output logic [SLOT_BITS-1:0]              bus_slot,
  output logic [COUNT_BITS-1:0]             bus_count,
  output logic [DESC_PER_QUEUE*DESC_BITS-1:0] bus_data,

  output logic                              idle,

  input  logic                              bist_run,
  output logic                              bist_done,
  output logic                              bist_fail
);

  localparam int D = DESC_PER_QUEUE;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int ADDR_ROW_BITS = 6;
  localparam int ROWS = 1 << ADDR_ROW_BITS;
  localparam int ROW_DATA_BITS = 256;
  localparam int DEPTH_BITS = ADDR_ROW_BITS - SLICE_BITS;
  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int DATA_BITS = D * DESC_BITS;
  localparam int META_BITS = QUEUE_BITS + GEN_BITS + SLOT_BITS + COUNT_BITS;
  localparam bit META_IN_ROW = (DATA_BITS + META_BITS <= ROW_DATA_BITS);

  // HEAD ENTRY
  // The fills take their slots and count from the tag, not from the
  // completion's count. A short completion still fills every slot of its
  // request, with undefined lanes, so the slice's slots stay in step with
  // the ring index's next slot.
  logic [SLICE_BITS-1:0]     head_slice;
  logic [QUEUE_BITS-1:0]     head_queue;
  logic [GEN_BITS-1:0]       head_gen;
  logic [TAG_COUNT_BITS-1:0] head_count_less_one;
  logic [TAG_SLOT_BITS-1:0]  head_first_slot;
  logic [SLOT_BITS-1:0]      head_slot;
  logic [COUNT_BITS-1:0]     head_count;
  logic [META_BITS-1:0]      head_meta;

  assign {head_slice, head_queue, head_gen, head_count_less_one, head_first_slot} = head_tag;
  assign head_slot = SLOT_BITS'(head_first_slot);
  assign head_count = COUNT_BITS'(head_count_less_one) + 1'b1;
  assign head_meta = {head_queue, head_gen, head_slot, head_count};

  // MACRO AND BIST ENGINE
  logic                      macro_ce;
  logic                      macro_we;
  logic [ADDR_ROW_BITS-1:0]  macro_addr;
  logic [ROW_DATA_BITS-1:0]  macro_wdata;
  logic [ROW_DATA_BITS-1:0]  macro_rdata;
  logic                      bist_active;
  logic                      bist_ce;
  logic                      bist_we;
  logic [ADDR_ROW_BITS-1:0]  bist_addr;
  logic [ROW_DATA_BITS-1:0]  bist_wdata;

  rxp_sram_64x256 u_buffer_ram (
    .clk         (clk),
    .shift       (shift),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata),
    .rdata       (macro_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  rxp_mbist #(
    .ADDR_BITS (ADDR_ROW_BITS),
    .DATA_BITS (ROW_DATA_BITS),
    .ROWS      (ROWS)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (bist_rst_n),
    .run         (bist_run),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (macro_rdata),
    .busy        (),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // QUEUE POINTERS
  // The macro holds one queue of DEPTH entries per slice. Whether a queue
  // holds anything, or is full, is kept in flags beside its count, because
  // the choice of a read starts from them.
  logic [SLICES-1:0][DEPTH_BITS-1:0] write_pointer;
  logic [SLICES-1:0][DEPTH_BITS-1:0] read_pointer;
  logic [SLICES-1:0][DEPTH_BITS:0]   stored;
  logic [SLICES-1:0]                 holding;
  logic [SLICES-1:0]                 filled;

  // READS
  // A read is made only for a free fill port, which its entry reaches two
  // cycles later through the macro output register. Slices take turns from
  // the one after the last read.
  logic                   read_stage_valid;
  logic [SLICE_BITS-1:0]  read_stage_slice;
  logic                   read_q_valid;
  logic [SLICE_BITS-1:0]  read_q_slice;
  logic [META_BITS-1:0]   read_q_meta;
  logic [DATA_BITS-1:0]   read_q_data;
  logic [SLICES-1:0]      read_busy;
  logic [SLICES-1:0]      read_want;
  logic                   read_any;
  logic [SLICES-1:0]      read_grant;
  logic [SLICE_BITS-1:0]  read_slice;
  logic [SLICE_BITS-1:0]  read_pointer_rr;
  logic [2*SLICES-1:0]    want_twice;
  logic [SLICES-1:0]      want_turned;
  logic [SLICES-1:0]      first_turned;
  logic [2*SLICES-1:0]    grant_twice;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      read_busy[slice] = (read_stage_valid && read_stage_slice == SLICE_BITS'(slice))
                         || (read_q_valid && read_q_slice == SLICE_BITS'(slice));
      read_want[slice] = holding[slice] & port_free[slice] & !read_busy[slice];
    end
  end

  assign read_any = (read_want != '0);
  assign want_twice = {read_want, read_want} >> read_pointer_rr;
  assign want_turned = want_twice[SLICES-1:0];
  assign first_turned = want_turned & (~want_turned + 1'b1);
  assign grant_twice = {first_turned, first_turned} << read_pointer_rr;
  assign read_grant = grant_twice[2*SLICES-1:SLICES];

  always_comb begin
    read_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (read_grant[slice]) begin
        read_slice = SLICE_BITS'(slice);
      end
    end
  end

  // HEAD
  // A notice or configuration waiting for the same slice goes first, because
  // the ring index made it before this completion was accepted.
  logic head_blocked;
  logic bypass_ok;
  logic store_ok;
  logic head_bypass;
  logic head_store;

  assign head_blocked = item_valid[head_slice];
  assign bypass_ok = port_free[head_slice] & !holding[head_slice] & !read_busy[head_slice] & !read_q_valid;
  assign store_ok = !filled[head_slice] & !read_any;
  assign head_bypass = head_valid & !head_blocked & bypass_ok;
  assign head_store = head_valid & !head_blocked & !bypass_ok & store_ok;
  assign head_done = head_valid & !head_blocked & (bypass_ok | store_ok);

  // ITEMS
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      item_load[slice] = item_valid[slice] & port_free[slice] & !holding[slice] & !read_busy[slice];
    end
  end

  // MACRO PORT
  // A read always wins the port, so the choice of read alone steers the
  // address and the write enable, and only the enable waits for the head.
  assign macro_ce = read_any | head_store;
  assign macro_we = !read_any;
  assign macro_addr = read_any ? {read_slice, read_pointer[read_slice]}
                               : {head_slice, write_pointer[head_slice]};

  // POINTER UPDATE
  // The counts step by one from a sum formed ahead of the choice of slice.
  logic [SLICES-1:0] stored_up;
  logic [SLICES-1:0] stored_down;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      stored_up[slice] = head_store && head_slice == SLICE_BITS'(slice);
      stored_down[slice] = read_grant[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      holding <= '0;
      filled <= '0;
      read_pointer_rr <= '0;
      read_stage_valid <= 1'b0;
      read_q_valid <= 1'b0;
    end else begin
      if (head_store) begin
        write_pointer[head_slice] <= write_pointer[head_slice] + 1'b1;
      end
      if (read_any) begin
        read_pointer_rr <= read_slice + 1'b1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (stored_down[slice]) begin
          read_pointer[slice] <= read_pointer[slice] + 1'b1;
        end
        if (stored_up[slice] && !stored_down[slice]) begin
          stored[slice] <= stored[slice] + 1'b1;
          holding[slice] <= 1'b1;
          filled[slice] <= (stored[slice] == (DEPTH_BITS + 1)'(DEPTH - 1));
        end else if (stored_down[slice] && !stored_up[slice]) begin
          stored[slice] <= stored[slice] - 1'b1;
          holding[slice] <= (stored[slice] != (DEPTH_BITS + 1)'(1));
          filled[slice] <= 1'b0;
        end
      end
      read_stage_valid <= read_any;
      read_q_valid <= read_stage_valid;
    end
  end

  logic read_clk;

  rxp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage_valid),
    .test_enable (test_mode | !rst_n),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (read_any) begin
      read_stage_slice <= read_slice;
    end
  end

  always_ff @(posedge read_clk) begin
    read_q_slice <= read_stage_slice;
    read_q_data <= macro_rdata[DATA_BITS-1:0];
  end

  // ENTRY FIELDS
  // Where D leaves no room in a row, the fields are kept in flops beside it.
  if (META_IN_ROW) begin : g_meta_in_row
    assign macro_wdata = {{(ROW_DATA_BITS - DATA_BITS - META_BITS){1'b0}}, head_meta, head_data};

    always_ff @(posedge read_clk) begin
      read_q_meta <= macro_rdata[DATA_BITS +: META_BITS];
    end
  end else begin : g_meta_beside
    logic [META_BITS-1:0] meta_store [ROWS];
    logic [META_BITS-1:0] read_stage_meta;

    assign macro_wdata = head_data[ROW_DATA_BITS-1:0];

    always_ff @(posedge clk) begin
      if (head_store) begin
        meta_store[macro_addr] <= head_meta;
      end
      if (read_any) begin
        read_stage_meta <= meta_store[macro_addr];
      end
    end

    always_ff @(posedge read_clk) begin
      read_q_meta <= read_stage_meta;
    end
  end

  // FILL BUS
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      bus_load[slice] = read_q_valid ? (read_q_slice == SLICE_BITS'(slice))
                                     : (head_bypass && head_slice == SLICE_BITS'(slice));
    end
  end

  assign {bus_queue, bus_gen, bus_slot, bus_count} = read_q_valid ? read_q_meta : head_meta;
  assign bus_data = read_q_valid ? read_q_data : head_data;

  assign idle = (holding == '0) & !read_stage_valid & !read_q_valid & (port_free == '1);

endmodule

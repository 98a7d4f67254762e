// Ring index of one slice's queues, kept two queues to a row of the 256x256 macro.
module rxp_ring_index
  import rxp_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int REQUEST_DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,            // datapath reset, also held through BIST
  input  logic                         bist_rst_n,       // core reset of the BIST engine
  input  logic                         test_mode,

  // configuration op at the head of the completion stream
  input  logic                         cfg_valid,
  input  config_op_t                   cfg_op,
  input  logic [QUEUE_BITS-1:0]        cfg_queue,
  input  logic [ADDR_BITS-1:0]         cfg_base,
  input  logic [3:0]                   cfg_ring_code,
  input  logic [SIZE_CODE_BITS-1:0]    cfg_size_code,
  input  logic                         cfg_enable,
  input  logic [INDEX_BITS-1:0]        cfg_producer,
  output logic                         cfg_done,

  // consumption reports
  input  logic                         report_valid,
  output logic                         report_ready,
  input  logic [QUEUE_BITS-1:0]        report_queue,
  input  logic [COUNT_BITS-1:0]        report_count,

  // rows picked by the look map
  input  logic                         look_valid,
  input  logic [QUEUE_BITS-2:0]        look_row,
  output logic                         look_take,
  output logic                         look_write,
  output logic [QUEUE_BITS-2:0]        look_write_row,
  output logic                         look_write_value, // a queue of the row still wants a look

  // descriptor requests into this slice's request queue
  input  logic                         request_enable,
  output logic                         request_push,
  output logic [ADDR_BITS-1:0]         request_base,
  output logic [INDEX_BITS-2:0]        request_position,  // ring position of the first descriptor
  output logic [COUNT_BITS-1:0]        request_count,
  output logic [TAG_BITS-1:0]          request_tag,
  input  logic                         request_pop,

  // ring-empty notices and configurations for the slice
  output logic                         item_valid,
  output fill_op_t                     item_op,
  output logic [QUEUE_BITS-1:0]        item_queue,
  output logic [SLOT_BITS-1:0]         item_slot,
  output logic [GEN_BITS-1:0]          item_gen,
  output logic [3:0]                   item_data,
  input  logic                         item_pop,

  output logic                         swept,
  output logic                         idle,

  input  logic                         bist_run,
  output logic                         bist_done,
  output logic                         bist_fail
);

  localparam int D = DESC_PER_QUEUE;
  localparam int ROW_BITS = QUEUE_BITS - 1;
  localparam int ROWS = 1 << ROW_BITS;
  localparam int ENTRY_BITS = 128;
  localparam int ROW_DATA_BITS = 2 * ENTRY_BITS;
  localparam int ITEM_DEPTH = 2;
  localparam int REQUEST_CREDIT_BITS = $clog2(REQUEST_DEPTH + 1);
  localparam int ITEM_CREDIT_BITS = $clog2(ITEM_DEPTH + 1);
  localparam int ITEM_BITS = 2 + QUEUE_BITS + SLOT_BITS + GEN_BITS + 4;

  // Producer and credit are kept as distances from fetch, which is what a look needs.
  typedef struct packed {
    logic                      spare;
    logic                      want_look;
    logic                      enable;
    logic [GEN_BITS-1:0]       generation;
    logic [SLOT_BITS-1:0]      next_slot;
    logic [SIZE_CODE_BITS-1:0] size_code;
    logic [3:0]                ring_code;
    logic [INDEX_BITS-1:0]     room;            // credit - fetch
    logic [INDEX_BITS-1:0]     avail;           // producer - fetch
    logic [INDEX_BITS-1:0]     fetch;
    logic [ADDR_BITS-1:0]      base;
  } queue_entry_t;

  typedef enum logic [2:0] {
    OP_RING,
    OP_ENABLE,
    OP_DOORBELL,
    OP_REPORT,
    OP_LOOK
  } op_kind_t;

  // MACRO AND BIST ENGINE
  logic                     macro_ce;
  logic                     macro_we;
  logic [ROW_BITS-1:0]      macro_addr;
  logic [ROW_DATA_BITS-1:0] macro_wdata;
  logic [ROW_DATA_BITS-1:0] macro_rdata;
  logic                     bist_active;
  logic                     bist_ce;
  logic                     bist_we;
  logic [ROW_BITS-1:0]      bist_addr;
  logic [ROW_DATA_BITS-1:0] bist_wdata;

  rxp_sram_256x256 u_ring_ram (
    .clk         (clk),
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
    .ADDR_BITS (ROW_BITS),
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

  // CLEARING SWEEP
  // The sweep waits for the BIST engine to let go of the macro.
  logic [ROW_BITS-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      swept <= 1'b0;
    end else if (!swept && !bist_active) begin
      sweep_row <= sweep_row + 1'b1;
      swept <= (sweep_row == ROW_BITS'(ROWS - 1));
    end
  end

  // PIPELINE REGISTERS
  // Stage 0 reads the row, stage 1 registers it, stage 2 decides the op and
  // stage 3 forms the new indices and writes the row back. Ops issue at most
  // every second cycle and never into a write cycle, so stages 2 and 3 are
  // never busy together, and stage 3 still finds its op in the stage 2
  // registers and its row in row_q.
  logic                     p1_valid;
  op_kind_t                 p1_kind;
  logic [ROW_BITS-1:0]      p1_row;
  logic                     p1_half;
  logic [COUNT_BITS-1:0]    p1_count;
  logic                     p1_look;
  logic                     p1_hold_request;
  logic                     p1_hold_item;

  logic                     p2_valid;
  op_kind_t                 p2_kind;
  logic [ROW_BITS-1:0]      p2_row;
  logic                     p2_half;
  logic [COUNT_BITS-1:0]    p2_count;
  logic                     p2_look;
  logic                     p2_hold_request;
  logic                     p2_hold_item;

  logic [ROW_DATA_BITS-1:0] row_q;

  logic                     p3_valid;
  logic [COUNT_BITS-1:0]    p3_count;
  logic [GEN_BITS-1:0]      p3_generation;
  logic                     p3_enable;
  logic                     p3_want_look;
  logic                     p3_request;
  logic                     p3_item;
  fill_op_t                 p3_item_op;
  logic [3:0]               p3_item_data;

  // CREDITS
  // A look reserves space for its request and its notice when it issues, so
  // nothing after the read ever waits. A reservation is counted one cycle
  // later, before the next op can issue.
  logic [REQUEST_CREDIT_BITS-1:0] request_credit;
  logic [ITEM_CREDIT_BITS-1:0]    item_credit;
  logic                           request_free;
  logic                           item_free;
  logic                           reserve_request;
  logic                           reserve_item;
  logic                           reserved_request;
  logic                           reserved_item;
  logic                           release_request;
  logic                           release_item;
  logic                           item_push;

  assign request_free = (request_credit != '0);
  assign item_free = (item_credit != '0);
  assign release_request = p3_valid & p2_hold_request & !p3_request;
  assign release_item = p3_valid & p2_hold_item & !p3_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_request <= 1'b0;
      reserved_item <= 1'b0;
      request_credit <= REQUEST_CREDIT_BITS'(REQUEST_DEPTH);
      item_credit <= ITEM_CREDIT_BITS'(ITEM_DEPTH);
    end else begin
      reserved_request <= reserve_request;
      reserved_item <= reserve_item;
      request_credit <= request_credit - REQUEST_CREDIT_BITS'(reserved_request)
                        + REQUEST_CREDIT_BITS'(request_pop) + REQUEST_CREDIT_BITS'(release_request);
      item_credit <= item_credit - ITEM_CREDIT_BITS'(reserved_item)
                     + ITEM_CREDIT_BITS'(item_pop) + ITEM_CREDIT_BITS'(release_item);
    end
  end

  // STAGE 0: ISSUE
  // A candidate whose row is still being decided waits, so no write-back is
  // ever overtaken by a read of the same row.
  logic                issue_free;
  logic                cfg_busy;
  logic                cfg_pending;
  logic                look_reservable;
  logic                cfg_go;
  logic                report_can;
  logic                look_can;
  logic                report_go;
  logic                prefer_look;
  logic                issue;
  op_kind_t            issue_kind;
  logic [ROW_BITS-1:0] issue_row;
  logic                issue_half;

  assign issue_free = swept & !p1_valid & !p3_valid;
  assign cfg_pending = cfg_valid & !cfg_busy;
  assign look_reservable = request_enable & request_free & item_free;

  assign cfg_go = issue_free & cfg_pending & item_free
                  & !(p2_valid && p2_row == cfg_queue[QUEUE_BITS-1:1]);
  assign report_can = report_valid & !(p2_valid && p2_row == report_queue[QUEUE_BITS-1:1]);
  assign look_can = look_valid & look_reservable & !(p2_valid && p2_row == look_row);
  assign report_go = issue_free & !cfg_go & report_can & !(look_can & prefer_look);
  assign look_take = issue_free & !cfg_go & look_can & !(report_can & !prefer_look);
  assign report_ready = report_go;
  assign issue = cfg_go | report_go | look_take;

  assign reserve_request = look_take | (report_go & look_reservable);
  assign reserve_item = cfg_go | look_take | (report_go & look_reservable);

  always_comb begin
    if (cfg_go) begin
      unique case (cfg_op)
        CONFIG_RING:   issue_kind = OP_RING;
        CONFIG_ENABLE: issue_kind = OP_ENABLE;
        default:       issue_kind = OP_DOORBELL;
      endcase
      issue_row = cfg_queue[QUEUE_BITS-1:1];
      issue_half = cfg_queue[0];
    end else if (report_go) begin
      issue_kind = OP_REPORT;
      issue_row = report_queue[QUEUE_BITS-1:1];
      issue_half = report_queue[0];
    end else begin
      issue_kind = OP_LOOK;
      issue_row = look_row;
      issue_half = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_look <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      if (report_go) begin
        prefer_look <= 1'b1;
      end else if (look_take) begin
        prefer_look <= 1'b0;
      end
      if (cfg_go) begin
        cfg_busy <= 1'b1;
      end else if (cfg_done) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // Wide pipeline registers load through clock gates; the core reset opens
  // every gate.
  logic gates_open;
  logic p1_clk;
  logic p2_clk;
  logic p3_clk;

  assign gates_open = test_mode | !rst_n;

  rxp_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (gates_open),
    .gated_clk   (p1_clk)
  );

  rxp_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (gates_open),
    .gated_clk   (p2_clk)
  );

  rxp_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (gates_open),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_kind <= issue_kind;
    p1_row <= issue_row;
    p1_half <= issue_half;
    p1_count <= report_count;
    p1_look <= look_take | (report_go & look_reservable);
    p1_hold_request <= reserve_request;
    p1_hold_item <= reserve_item;
  end

  // STAGE 1: REGISTER THE ROW
  // A look takes the first queue of its row that wants one, chosen from the
  // macro output before it is registered.
  queue_entry_t read_low_entry;

  assign read_low_entry = macro_rdata[ENTRY_BITS-1:0];

  always_ff @(posedge p2_clk) begin
    p2_kind <= p1_kind;
    p2_row <= p1_row;
    p2_half <= (p1_kind == OP_LOOK) ? !read_low_entry.want_look : p1_half;
    p2_count <= p1_count;
    p2_look <= p1_look;
    p2_hold_request <= p1_hold_request;
    p2_hold_item <= p1_hold_item;
    row_q <= macro_rdata;
  end

  queue_entry_t low_entry;
  queue_entry_t high_entry;
  queue_entry_t entry;

  assign low_entry = row_q[ENTRY_BITS-1:0];
  assign high_entry = row_q[ROW_DATA_BITS-1:ENTRY_BITS];
  assign entry = p2_half ? high_entry : low_entry;

  // RING GEOMETRY
  logic [INDEX_BITS-1:0] ring_mask;
  logic [INDEX_BITS-1:0] to_end_less_one;

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      ring_mask[bit_index] = (bit_index < entry.ring_code);
    end
  end

  assign to_end_less_one = ~entry.fetch & ring_mask;

  // STAGE 2: LOOK
  // Each limit is compared against 1 to D directly, which keeps the count
  // shallow. Distances beyond the ring or a negative credit are undefined.
  logic [COUNT_BITS-1:0] added_count;
  logic                  room_large;
  logic [COUNT_BITS:0]   room_low_sum;
  logic [D:1]            avail_reaches;
  logic [D:1]            room_reaches;
  logic [D:1]            end_reaches;
  logic [D:1]            count_reaches;
  logic [COUNT_BITS-1:0] fetch_count;
  logic                  look_now;
  logic                  request;
  logic                  notice;
  logic                  avail_left;
  logic                  room_left;
  logic [COUNT_BITS-1:0] notice_count;

  assign added_count = (p2_kind == OP_REPORT) ? p2_count : '0;
  assign room_large = (entry.room[INDEX_BITS-1:3] != '0);
  assign room_low_sum = {1'b0, entry.room[2:0]} + {1'b0, added_count};

  always_comb begin
    for (int step = 1; step <= D; step++) begin
      avail_reaches[step] = (entry.avail >= INDEX_BITS'(step));
      room_reaches[step] = room_large | (room_low_sum >= (COUNT_BITS + 1)'(step));
      end_reaches[step] = (to_end_less_one >= INDEX_BITS'(step - 1));
    end
  end

  assign count_reaches = avail_reaches & room_reaches & end_reaches;

  always_comb begin
    fetch_count = '0;
    for (int step = 1; step <= D; step++) begin
      if (count_reaches[step]) begin
        fetch_count = COUNT_BITS'(step);
      end
    end
  end

  assign look_now = p2_look & entry.want_look | p2_look & (p2_kind == OP_REPORT);
  assign request = look_now & entry.enable & count_reaches[1];
  assign notice = look_now & entry.enable & (entry.avail == '0) & room_reaches[1];
  assign avail_left = (entry.avail != INDEX_BITS'(fetch_count));
  assign room_left = room_large | (room_low_sum != (COUNT_BITS + 1)'(fetch_count));
  assign notice_count = room_reaches[D] ? COUNT_BITS'(D) : room_low_sum[COUNT_BITS-1:0];

  // STAGE 2: OUTCOME
  logic                 turn_on;
  logic                 turn_off;
  logic [GEN_BITS-1:0]  new_generation;
  logic                 new_enable;
  logic                 new_want_look;
  logic                 new_item;
  fill_op_t             new_item_op;
  logic [3:0]           new_item_data;

  assign turn_on = cfg_enable & !entry.enable;
  assign turn_off = !cfg_enable & entry.enable;

  always_comb begin
    new_generation = entry.generation;
    new_enable = entry.enable;
    new_want_look = entry.want_look;
    new_item = 1'b0;
    new_item_op = FILL_CONFIG;
    new_item_data = {entry.enable, entry.size_code};

    unique case (p2_kind)
      OP_RING: begin
        new_generation = entry.generation + 1'b1;
        new_enable = 1'b0;
        new_want_look = 1'b0;
        new_item = 1'b1;
        new_item_data = {1'b0, cfg_size_code};
      end
      OP_ENABLE: begin
        if (turn_on) begin
          new_enable = 1'b1;
          new_want_look = 1'b1;
          new_item = 1'b1;
          new_item_data = {1'b1, entry.size_code};
        end else if (turn_off) begin
          new_generation = entry.generation + 1'b1;
          new_enable = 1'b0;
          new_want_look = 1'b0;
          new_item = 1'b1;
          new_item_data = {1'b0, entry.size_code};
        end
      end
      OP_DOORBELL: begin
        new_want_look = entry.want_look | entry.enable;
      end
      default: begin
        // reports and looks
        if (look_now) begin
          new_want_look = request & avail_left & room_left;
        end else if (p2_kind == OP_LOOK) begin
          new_want_look = entry.want_look & !entry.enable;
        end else begin
          new_want_look = entry.want_look | entry.enable;
        end
        new_item = notice;
        new_item_op = FILL_EMPTY;
        new_item_data = {1'b0, notice_count};
      end
    endcase
  end

  always_ff @(posedge p3_clk) begin
    p3_count <= request ? fetch_count : '0;
    p3_generation <= new_generation;
    p3_enable <= new_enable;
    p3_want_look <= new_want_look;
    p3_request <= request;
    p3_item <= new_item;
    p3_item_op <= new_item_op;
    p3_item_data <= new_item_data;
  end

  // STAGE 3: NEW INDICES
  logic                  ring_op;
  logic [INDEX_BITS-1:0] new_fetch;
  logic [INDEX_BITS-1:0] new_avail;
  logic [INDEX_BITS-1:0] new_room;
  logic [SLOT_BITS:0]    slot_sum;
  logic [SLOT_BITS-1:0]  new_next_slot;

  assign ring_op = (p2_kind == OP_RING);
  assign slot_sum = {1'b0, entry.next_slot} + (SLOT_BITS + 1)'(p3_count);

  always_comb begin
    new_fetch = entry.fetch + INDEX_BITS'(p3_count);
    new_avail = entry.avail - INDEX_BITS'(p3_count);
    new_room = entry.room + INDEX_BITS'(added_count) - INDEX_BITS'(p3_count);
    new_next_slot = (slot_sum >= (SLOT_BITS + 1)'(D)) ? SLOT_BITS'(slot_sum - (SLOT_BITS + 1)'(D))
                                                      : slot_sum[SLOT_BITS-1:0];
    if (ring_op) begin
      new_fetch = '0;
      new_avail = '0;
      new_room = '0;
      new_next_slot = '0;
    end else if (p2_kind == OP_DOORBELL) begin
      new_avail = cfg_producer - entry.fetch;
    end else if (p2_kind == OP_ENABLE && turn_on) begin
      new_room = INDEX_BITS'(D);
    end
  end

  // STAGE 3: WRITE-BACK
  // The op's half takes the new indices and flags, and its ring geometry
  // only from a ring op, which reads it from the configuration packet still
  // held at the head of the stream. The other half is written back as read.
  // The sweep writes zero.
  logic other_wants_look;

  assign other_wants_look = p2_half ? low_entry.want_look : high_entry.want_look;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      queue_entry_t old_entry;
      queue_entry_t new_entry;

      old_entry = (half == 1) ? high_entry : low_entry;
      new_entry = old_entry;
      if (p2_half == 1'(half)) begin
        new_entry.spare = 1'b0;
        new_entry.want_look = p3_want_look;
        new_entry.enable = p3_enable;
        new_entry.generation = p3_generation;
        new_entry.next_slot = new_next_slot;
        new_entry.room = new_room;
        new_entry.avail = new_avail;
        new_entry.fetch = new_fetch;
        if (ring_op) begin
          new_entry.size_code = cfg_size_code;
          new_entry.ring_code = cfg_ring_code;
          new_entry.base = cfg_base;
        end
      end
      if (!swept) begin
        new_entry = '0;
      end
      macro_wdata[half*ENTRY_BITS +: ENTRY_BITS] = new_entry;
    end
  end

  assign macro_ce = swept ? (issue | p3_valid) : 1'b1;
  assign macro_we = !swept | p3_valid;
  assign macro_addr = !swept ? sweep_row : (p3_valid ? p2_row : issue_row);

  assign cfg_done = p3_valid & (p2_kind inside {OP_RING, OP_ENABLE, OP_DOORBELL});
  assign look_write = swept ? p3_valid : !bist_active;
  assign look_write_row = swept ? p2_row : sweep_row;
  assign look_write_value = swept & (p3_want_look | other_wants_look);

  // REQUEST
  assign request_push = p3_valid & p3_request;
  assign request_base = entry.base;
  assign request_position = entry.fetch[INDEX_BITS-2:0] & ring_mask[INDEX_BITS-2:0];
  assign request_count = p3_count;
  assign request_tag = {2'(SLICE), p2_row, p2_half, entry.generation, entry.next_slot};

  // NOTICES AND CONFIGURATIONS
  logic [ITEM_BITS-1:0] item_head;

  // A notice names the slots from the queue's next slot as read, a
  // configuration starts at slot 0.
  logic [SLOT_BITS-1:0] item_slot_written;

  assign item_push = p3_valid & p3_item;
  assign item_slot_written = (p3_item_op == FILL_EMPTY) ? entry.next_slot : '0;

  rxp_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (ITEM_DEPTH)
  ) u_item_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (item_push),
    .push_data  ({p3_item_op, p2_row, p2_half, item_slot_written, p3_generation, p3_item_data}),
    .pop        (item_pop),
    .head_valid (item_valid),
    .head_data  (item_head)
  );

  assign {item_op, item_queue, item_slot, item_gen, item_data} = item_head;

  assign idle = !cfg_busy & !p1_valid & !p2_valid & !p3_valid & !item_valid;

endmodule

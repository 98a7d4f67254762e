// Ring index of one slice's queues, kept two queues to a row of the 256x256 macro.
module rxp_ring_index
  import rxp_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int REQUEST_DEPTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,            // datapath reset, also held through BIST
  input  logic                         bist_rst_n,       // core reset of the BIST engine
  input  logic                         test_mode,
  input  logic                         shift,            // scan shift, macro held idle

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
  input  logic                         report_flush,     // first report after a configuration

  // rows picked by the look map
  input  logic                         look_valid,
  input  logic [QUEUE_BITS-2:0]        look_row,
  input  logic                         look_half,
  output logic                         look_take,
  output logic                         look_write,       // a queue of the row still wants a look
  output logic [QUEUE_BITS-2:0]        look_write_row,
  output logic                         look_write_half,  // the first queue of that row that does

  // descriptor requests into this slice's request queue
  input  logic                         request_enable,
  output logic                         request_push,
  output logic [ADDR_BITS-1:0]         request_base,
  output logic [INDEX_BITS-2:0]        request_position,  // ring position of the first descriptor
  output logic [COUNT_BITS-1:0]        request_count,
  output logic [TAG_BITS-1:0]          request_tag,
  input  logic                         request_pop,

  // read epochs
  input  logic                         read_epoch,       // flips only while no read can be out
  output logic                         request_reserved, // an op at S3 may push a request
  output logic                         drain_request,    // a look found its queue's generations all held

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

  // Producer and credit are kept as distances from fetch, which is what a look
  // needs. Credit never runs more than D ahead of fetch, so its distance is a
  // count. The ring geometry is set only by a ring op, so it sits apart from
  // the fields that every op rewrites.
  typedef struct packed {
    logic                      read_issued;     // a request was pushed at the current generation
    logic [GEN_BITS-1:0]       generations_held; // earlier generations that may still have reads out
    logic                      epoch;           // read epoch in which generations_held was written
    logic                      flushing;        // reports ignored until one carries the flush mark
    logic                      want_look;
    logic                      enable;
    logic [GEN_BITS-1:0]       generation;
    logic [SLOT_BITS-1:0]      next_slot;
    logic [COUNT_BITS-1:0]     room;            // credit - fetch, at most D
    logic [INDEX_BITS-1:0]     avail;           // producer - fetch
    logic [INDEX_BITS-1:0]     fetch;
  } queue_state_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0]      base;
    logic [3:0]                ring_code;
    logic [SIZE_CODE_BITS-1:0] size_code;
  } queue_geometry_t;

  localparam int STATE_BITS = $bits(queue_state_t);
  localparam int GEOMETRY_BITS = $bits(queue_geometry_t);

  typedef struct packed {
    logic [ENTRY_BITS-STATE_BITS-GEOMETRY_BITS-1:0] unused;
    queue_geometry_t                                geometry;
    queue_state_t                                   state;
  } queue_entry_t;

  // The op kind is one-hot, because S3 decodes it at the head of its longest path.
  typedef struct packed {
    logic ring;
    logic enable;
    logic doorbell;
    logic report;
    logic look;
  } op_kind_t;

  typedef struct packed {
    op_kind_t              kind;
    logic [ROW_BITS-1:0]   row;
    logic                  half;
    logic [COUNT_BITS-1:0] count;
    logic                  flush;
    logic                  look;            // also holds a request reservation
    logic                  hold_item;
  } op_t;

  // MACRO AND BIST ENGINE
  logic                     macro_ce;
  logic                     macro_we;
  logic [ROW_BITS-1:0]      macro_addr;
  logic [ROW_DATA_BITS-1:0] macro_rdata;
  logic                     bist_active;
  logic                     bist_ce;
  logic                     bist_we;
  logic [ROW_BITS-1:0]      bist_addr;
  logic [ROW_DATA_BITS-1:0] bist_wdata;
  logic [ROW_DATA_BITS-1:0] row_q;

  rxp_sram_256x256 u_ring_ram (
    .clk         (clk),
    .shift       (shift),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (row_q),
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
  // The sweep waits for the BIST engine to let go of the macro. It writes the
  // row register, which the reset has cleared.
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

  // PIPELINE
  // An op is chosen in one cycle and registered, S1 reads its row, S2
  // registers the row, S3 updates the op's queue in the row register and S4
  // writes the row back. Ops issue at most every second cycle and never when
  // their read would meet a write, so S1 and S2 share one op register and S3
  // and S4 another. An op whose row is in S2 waits, because its read would
  // come before that row's write.
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  op_t  read_op;       // S1 and S2
  op_t  update_op;     // S3 and S4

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
  logic                           request;
  logic                           item_push;
  logic                           held;

  assign request_free = (request_credit != '0);
  assign item_free = (item_credit != '0);
  assign release_request = s3_valid & update_op.look & !request;
  assign release_item = s3_valid & update_op.hold_item & !item_push;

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

  // ISSUE
  logic                issue_free;
  logic                cfg_busy;
  logic                waiting;         // a held op waits for a flush report
  logic                cfg_pending;
  logic                look_reservable;
  logic                cfg_go;
  logic                report_can;
  logic                look_can;
  logic                report_go;
  logic                prefer_look;
  logic                issue;
  op_t                 issue_op;

  assign issue_free = swept & !s1_valid & !s3_valid;
  assign cfg_pending = cfg_valid & !cfg_busy & !waiting;
  assign look_reservable = request_enable & request_free & item_free;

  assign cfg_go = issue_free & cfg_pending & item_free
                  & !(s2_valid && read_op.row == cfg_queue[QUEUE_BITS-1:1]);
  assign report_can = report_valid & !(s2_valid && read_op.row == report_queue[QUEUE_BITS-1:1]);
  assign look_can = look_valid & look_reservable & !(s2_valid && read_op.row == look_row);
  assign report_go = issue_free & !cfg_go & report_can & !(look_can & prefer_look);
  assign look_take = issue_free & !cfg_go & look_can & !(report_can & !prefer_look);
  assign report_ready = report_go;
  assign issue = cfg_go | report_go | look_take;

  assign reserve_request = look_take | (report_go & look_reservable);
  assign reserve_item = cfg_go | reserve_request;

  always_comb begin
    issue_op.kind = '0;
    issue_op.count = report_count;
    issue_op.flush = report_flush;
    issue_op.look = reserve_request;
    issue_op.hold_item = reserve_item;
    if (cfg_go) begin
      issue_op.kind.ring = (cfg_op == CONFIG_RING);
      issue_op.kind.enable = (cfg_op == CONFIG_ENABLE);
      issue_op.kind.doorbell = !(cfg_op inside {CONFIG_RING, CONFIG_ENABLE});
      issue_op.row = cfg_queue[QUEUE_BITS-1:1];
      issue_op.half = cfg_queue[0];
    end else if (report_go) begin
      issue_op.kind.report = 1'b1;
      issue_op.row = report_queue[QUEUE_BITS-1:1];
      issue_op.half = report_queue[0];
    end else begin
      issue_op.kind.look = 1'b1;
      issue_op.row = look_row;
      issue_op.half = look_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_look <= 1'b0;
      cfg_busy <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (report_go) begin
        prefer_look <= 1'b1;
      end else if (look_take) begin
        prefer_look <= 1'b0;
      end
      if (cfg_go) begin
        cfg_busy <= 1'b1;
      end else if (cfg_done || held) begin
        cfg_busy <= 1'b0;
      end

      // Any flush report wakes the held op, which then looks at its queue
      // again and may be held once more.
      if (held) begin
        waiting <= 1'b1;
      end else if (s3_valid && update_op.kind.report && update_op.flush) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Wide registers load through clock gates, which the core reset opens.
  logic gates_open;
  logic read_op_clk;
  logic update_op_clk;

  assign gates_open = test_mode | !rst_n;

  rxp_clock_gate u_read_op_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (gates_open),
    .gated_clk   (read_op_clk)
  );

  rxp_clock_gate u_update_op_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (gates_open),
    .gated_clk   (update_op_clk)
  );

  always_ff @(posedge read_op_clk) begin
    read_op <= issue_op;
  end

  always_ff @(posedge update_op_clk) begin
    update_op <= read_op;
  end

  // S3: THE OP'S QUEUE
  queue_entry_t low_entry;
  queue_entry_t high_entry;
  logic         half;
  queue_entry_t entry;
  op_kind_t     kind;

  assign low_entry = row_q[ENTRY_BITS-1:0];
  assign high_entry = row_q[ROW_DATA_BITS-1:ENTRY_BITS];
  assign kind = update_op.kind;
  assign half = update_op.half;
  assign entry = half ? high_entry : low_entry;

  // RING GEOMETRY
  logic [INDEX_BITS-1:0] ring_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      ring_mask[bit_index] = (bit_index < entry.geometry.ring_code);
    end
  end

  // S3: GENERATIONS HELD
  // A generation must not come back while a read that carries it is out. The
  // reads of a queue that may be out carry generations from its current one
  // back by at most the count of generations held. A ring op or a disable
  // moves the generation on only if a read was pushed at it, and the count
  // then grows by one. Without such a read the generation stays, since no read
  // carries it. A request is refused at a count of 15, so after a move the
  // count is at most 15 and no read out carries the new generation. The count
  // reads as 0 once the read epoch has flipped, because no read was out at the
  // flip. An entry written two flips back overstates it, which is safe, and
  // only such an entry reaches the saturated sum. A refused look stays wanted
  // and asks for a drain, which stops new requests until the epoch flips.
  logic                epoch_current;
  logic [GEN_BITS-1:0] generations_counted;
  logic                generations_full;
  logic [GEN_BITS-1:0] generations_after;
  logic [GEN_BITS-1:0] generation_after;

  assign epoch_current = (entry.state.epoch == read_epoch);
  assign generations_counted = epoch_current ? entry.state.generations_held : '0;
  assign generations_full = epoch_current & (entry.state.generations_held == '1);
  assign generations_after = generations_counted + GEN_BITS'(entry.state.read_issued & !generations_full);
  assign generation_after = entry.state.generation + GEN_BITS'(entry.state.read_issued);

  // S3: LOOK
  // Each limit is compared against 1 to D directly, which keeps the count
  // shallow. A distance beyond the ring is undefined.
  queue_state_t          old;
  logic                  applied;
  logic [COUNT_BITS-1:0] added_count;
  logic [COUNT_BITS-1:0] room_sum;
  logic [INDEX_BITS-1:0] to_end_less_one;
  logic [D:1]            avail_reaches;
  logic [D:1]            room_reaches;
  logic [D:1]            end_reaches;
  logic [D:1]            count_reaches;
  logic [COUNT_BITS-1:0] fetch_count;
  logic                  look_now;
  logic                  notice;
  logic                  room_left;
  logic [COUNT_BITS-1:0] notice_count;
  logic                  request_stopped;

  assign old = entry.state;

  // Between a configuration and the report that carries the flush mark,
  // reports were made under the old credit and are ignored.
  assign applied = kind.report & (!old.flushing | update_op.flush);
  assign added_count = applied ? update_op.count : '0;
  assign room_sum = old.room + added_count;
  assign to_end_less_one = ~old.fetch & ring_mask;

  always_comb begin
    for (int step = 1; step <= D; step++) begin
      avail_reaches[step] = (old.avail >= INDEX_BITS'(step));
      room_reaches[step] = (room_sum >= COUNT_BITS'(step));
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

  assign look_now = update_op.look & (old.want_look | kind.report);
  assign request = s3_valid & look_now & old.enable & count_reaches[1] & !generations_full;
  assign request_stopped = look_now & old.enable & count_reaches[1] & generations_full;
  assign notice = look_now & old.enable & (old.avail == '0) & room_reaches[1];
  assign room_left = (room_sum != fetch_count);
  assign notice_count = room_reaches[D] ? COUNT_BITS'(D) : room_sum;

  // S3: NEW STATE
  // The sums for every count that a request can take are formed beside the
  // count itself, which then only picks one.
  logic                                turn_on;
  logic                                turn_off;
  logic                                new_item;
  fill_op_t                            new_item_op;
  logic [3:0]                          new_item_data;
  logic [COUNT_BITS-1:0]               taken;
  logic [D:0][INDEX_BITS-1:0]          fetch_after;
  logic [D:0][INDEX_BITS-1:0]          avail_after;
  logic [D:0][SLOT_BITS-1:0]           slot_after;
  queue_state_t                        next;

  assign turn_on = cfg_enable & !old.enable;
  assign turn_off = !cfg_enable & old.enable;
  assign taken = request ? fetch_count : '0;

  // HOLD
  // A ring op or an enable with effect waits while the queue's window is
  // open, so the report that closes a window is always the flush report of
  // the last configuration. The flush report of an earlier one would close
  // the window while reports of the enable were still to come, and those
  // would add to the next enable's credit. The held op leaves the row and
  // the packet untouched and returns its item reservation.
  assign held = s3_valid & old.flushing & (kind.ring | (kind.enable & (turn_on | turn_off)));

  always_comb begin
    for (int step = 0; step <= D; step++) begin
      fetch_after[step] = old.fetch + INDEX_BITS'(step);
      avail_after[step] = old.avail - INDEX_BITS'(step);
      slot_after[step] = SLOT_BITS'((int'(old.next_slot) + step) % D);
    end
  end

  always_comb begin
    next = old;
    next.generations_held = generations_counted;
    next.epoch = read_epoch;
    next.read_issued = old.read_issued | request;
    next.fetch = fetch_after[taken];
    next.avail = avail_after[taken];
    next.room = room_sum - taken;
    next.next_slot = slot_after[taken];
    new_item = 1'b0;
    new_item_op = FILL_CONFIG;
    new_item_data = {old.enable, entry.geometry.size_code};

    if (kind.ring) begin
      next = '0;
      next.generation = generation_after;
      next.generations_held = generations_after;
      next.epoch = read_epoch;
      next.flushing = 1'b1;
      new_item = 1'b1;
      new_item_data = {1'b0, cfg_size_code};
    end
    if (kind.enable) begin
      if (turn_on) begin
        // The slice's configuration returns its head to slot 0, so the
        // requests restart there too.
        next.enable = 1'b1;
        next.want_look = 1'b1;
        next.flushing = 1'b1;
        next.room = COUNT_BITS'(D);
        next.next_slot = '0;
        new_item = 1'b1;
        new_item_data = {1'b1, entry.geometry.size_code};
      end else if (turn_off) begin
        next.generation = generation_after;
        next.generations_held = generations_after;
        next.read_issued = 1'b0;
        next.enable = 1'b0;
        next.want_look = 1'b0;
        next.flushing = 1'b1;
        new_item = 1'b1;
        new_item_data = {1'b0, entry.geometry.size_code};
      end
    end
    if (kind.doorbell) begin
      next.avail = cfg_producer - old.fetch;
      next.want_look = old.want_look | old.enable;
    end
    if (kind.report || kind.look) begin
      // A request that leaves fetch below credit is looked at again, which
      // sends the notice for the slots beyond it once the producer is
      // reached. A look that finds no descriptor makes no request, so the
      // notice ends the looks.
      if (look_now) begin
        next.want_look = (request & room_left) | request_stopped;
      end else if (kind.look) begin
        next.want_look = old.want_look & !old.enable;
      end else begin
        next.want_look = old.want_look | old.enable;
      end
      if (kind.report && update_op.flush) begin
        next.flushing = 1'b0;
      end
      new_item = notice;
      new_item_op = FILL_EMPTY;
      new_item_data = {1'b0, notice_count};
    end
  end

  // ROW REGISTER
  // S2 loads the row as read. S3 loads the op's queue, its geometry only
  // from a ring op, which takes it from the configuration packet still held
  // at the head of the stream. Every load is an AND-OR of its sources, so the
  // reset, which opens the gates, clears the row for the sweep.
  for (genvar row_half = 0; row_half < 2; row_half++) begin : g_row_half
    logic         mine;
    logic         state_load;
    logic         geometry_load;
    logic         state_clk;
    logic         geometry_clk;
    queue_entry_t read_entry;

    assign read_entry = macro_rdata[row_half*ENTRY_BITS +: ENTRY_BITS];
    assign mine = s3_valid & (half == 1'(row_half));
    assign state_load = s2_valid | (mine & !held);
    assign geometry_load = s2_valid | (mine & kind.ring & !held);

    rxp_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load),
      .test_enable (gates_open),
      .gated_clk   (state_clk)
    );

    rxp_clock_gate u_geometry_gate (
      .clk         (clk),
      .enable      (geometry_load),
      .test_enable (gates_open),
      .gated_clk   (geometry_clk)
    );

    queue_state_t    state_q;
    queue_geometry_t geometry_q;

    always_ff @(posedge state_clk) begin
      state_q <= ({STATE_BITS{s2_valid}} & read_entry.state) | ({STATE_BITS{mine}} & next);
    end

    always_ff @(posedge geometry_clk) begin
      geometry_q <= ({GEOMETRY_BITS{s2_valid}} & read_entry.geometry)
                    | ({GEOMETRY_BITS{mine}} & {cfg_base, cfg_ring_code, cfg_size_code});
    end

    assign row_q[row_half*ENTRY_BITS +: ENTRY_BITS] = {{(ENTRY_BITS - STATE_BITS - GEOMETRY_BITS){1'b0}}, geometry_q, state_q};
  end

  // MACRO PORT
  assign macro_ce = !swept | s1_valid | s4_valid;
  assign macro_we = !swept | s4_valid;
  assign macro_addr = !swept ? sweep_row : (s4_valid ? update_op.row : read_op.row);

  assign cfg_done = s3_valid & (kind.ring | kind.enable | kind.doorbell) & !held;

  // LOOK MAP
  // The row is offered again while either of its queues wants a look.
  assign look_write = s4_valid & (low_entry.state.want_look | high_entry.state.want_look);
  assign look_write_row = update_op.row;
  assign look_write_half = !low_entry.state.want_look;

  // REQUEST
  assign request_push = request;
  assign request_base = entry.geometry.base;
  assign request_position = old.fetch[INDEX_BITS-2:0] & ring_mask[INDEX_BITS-2:0];
  assign request_count = fetch_count;
  assign request_tag = {(GLOBAL_QUEUE_BITS - QUEUE_BITS)'(SLICE), update_op.row, half, old.generation,
                        TAG_COUNT_BITS'(fetch_count - 1'b1), TAG_SLOT_BITS'(old.next_slot)};

  if (D > 2) begin : g_tag_check
    $error("a descriptor tag holds the count and first slot of D = 1 or 2, not %0d", D);
  end

  // DRAIN
  assign request_reserved = s3_valid & update_op.look;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
    end else begin
      drain_request <= s3_valid & request_stopped;
    end
  end

  // NOTICES AND CONFIGURATIONS
  // A notice names the slots from the queue's next slot as read, a
  // configuration starts at slot 0.
  logic [ITEM_BITS-1:0] item_head;
  logic [SLOT_BITS-1:0] item_slot_written;

  assign item_push = s3_valid & new_item & !held;
  assign item_slot_written = (new_item_op == FILL_EMPTY) ? old.next_slot : '0;

  rxp_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (ITEM_DEPTH)
  ) u_item_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (item_push),
    .push_data  ({new_item_op, update_op.row, half, item_slot_written, next.generation, new_item_data}),
    .pop        (item_pop),
    .head_valid (item_valid),
    .head_data  (item_head)
  );

  assign {item_op, item_queue, item_slot, item_gen, item_data} = item_head;

  assign idle = !cfg_busy & !waiting & !s1_valid & !s2_valid & !s3_valid & !s4_valid & !item_valid;

endmodule

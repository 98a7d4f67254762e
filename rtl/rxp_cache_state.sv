// Queue state pipeline with its arbiter, the read-modify-write of state rows with bypass, and the clearing sweep.
module rxp_cache_state
  import rxp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // FILL PORT
  input  logic                      fl_valid,
  output logic                      fl_ready,
  input  logic [1:0]                fl_op,
  input  logic [QUEUE_BITS-1:0]     fl_queue,
  input  logic [SLOT_BITS-1:0]      fl_slot,
  input  logic [GEN_BITS-1:0]       fl_gen,
  input  logic [DESC_BITS-1:0]      fl_data,

  // MODE
  input  logic                      accepting,      // readys and issue allowed
  input  logic                      accepting_next,
  input  logic                      sweep,          // clearing sweep in progress
  output logic                      sweep_last,     // last row written this cycle
  output logic                      idle,           // no operation or result in flight

  // STREAM OPERATIONS FROM THE TAKE QUEUE
  input  logic                      take_waiting,   // from registers
  input  logic                      take_fresh,     // late, from the payload port
  input  logic                      take_first,     // first buffer of a packet
  input  logic [QUEUE_BITS-1:0]     take_queue,
  input  logic [1:0]                take_entry,
  output logic                      take_grant,     // for the waiting entry

  // S3 OUTCOME OF A STREAM OPERATION
  output logic                      outcome_valid,
  output logic                      outcome_pause,
  output logic [1:0]                outcome_entry,

  // S4 RESULT OF A STREAM OPERATION
  output logic                      result_valid,
  output logic [1:0]                result_entry,
  output logic                      result_taken,
  output logic [SLOT_BITS-1:0]      result_slot,
  output logic                      result_parity,
  output logic [SIZE_CODE_BITS-1:0] result_size,

  // DESCRIPTOR CACHE ACCESS IN S3
  output logic                      desc_read,
  output logic                      desc_write,
  output logic [QUEUE_BITS-1:0]     desc_queue,
  output logic [SLOT_BITS-1:0]      desc_slot,
  output logic [DESC_BITS-1:0]      desc_wdata,

  // PENDING COUNT UPDATES
  output logic                      count_inc,
  output logic                      count_clear,
  output logic [QUEUE_BITS-1:0]     count_queue,

  // STATE MACRO
  output logic                      state_ren,
  output logic [6:0]                state_raddr,
  input  logic [63:0]               state_rdata,
  output logic                      state_wen,
  output logic [6:0]                state_waddr,
  output logic [63:0]               state_wdata,
  output logic [63:0]               state_wmask
);

  // QUEUE FIELD LAYOUT
  localparam int D = DESC_PER_QUEUE;
  localparam int FIELD_BITS = 16;
  localparam int HEAD_LSB = 2 * D;
  localparam int SIZE_LSB = HEAD_LSB + SLOT_BITS;
  localparam int ENABLE_BIT = SIZE_LSB + SIZE_CODE_BITS;
  localparam int GEN_LSB = ENABLE_BIT + 1;
  localparam int FIELD_USED = GEN_LSB + GEN_BITS;

  if (FIELD_USED > FIELD_BITS) begin : g_field_check
    $error("queue state needs %0d bits, a row holds %0d per queue", FIELD_USED, FIELD_BITS);
  end

  // OPERATION KINDS
  localparam logic [2:0] KIND_FILL = 3'd0;
  localparam logic [2:0] KIND_EMPTY = 3'd1;
  localparam logic [2:0] KIND_CONFIG = 3'd2;
  localparam logic [2:0] KIND_FIRST = 3'd4;
  localparam logic [2:0] KIND_NEXT = 3'd5;

  // FILL BUFFER
  // Two entries in a ring let fl_ready come straight from registers at one fill a cycle. Entries
  // are written by the fill port alone, so a late issue decision moves only the read pointer.
  logic [1:0]            fill_count;
  logic                  fill_write;
  logic                  fill_read;
  logic [1:0]            fill_op [2];
  logic [QUEUE_BITS-1:0] fill_queue [2];
  logic [SLOT_BITS-1:0]  fill_slot [2];
  logic [GEN_BITS-1:0]   fill_gen [2];
  logic [DESC_BITS-1:0]  fill_data [2];
  logic                  fill_valid;

  logic issue_waiting;
  logic issue_stream;
  logic fill_can;
  logic issue_fill;

  // Takes go ahead of fills, the retries of a paused take included. Only one retry is in flight at
  // a time, so retries use at most one cycle in three. A take from the port arrives late in the
  // cycle and only ever holds a fill back, so every decision that it touches ends in a select on it.
  assign fill_valid = fill_count != 2'd0;
  assign issue_waiting = accepting & take_waiting;
  assign issue_stream = issue_waiting | take_fresh;
  assign fill_can = accepting & fill_valid & ~issue_waiting;
  assign issue_fill = fill_can & ~take_fresh;
  assign take_grant = issue_waiting;

  logic       push;
  logic [1:0] fill_count_kept;
  logic [1:0] fill_count_issued;
  logic [1:0] fill_count_next;

  assign push = fl_valid & fl_ready;
  assign fill_count_kept = fill_count + 2'(push);
  assign fill_count_issued = fill_count_kept - 2'(fill_can);
  assign fill_count_next = sweep ? 2'd0 : (take_fresh ? fill_count_kept : fill_count_issued);

  // fl_ready leaves the slice, so it is a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_write <= 1'b0;
      fill_read <= 1'b0;
      fl_ready <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      fl_ready <= accepting_next & (fill_count_next != 2'd2);
      if (push) begin
        fill_write <= ~fill_write;
      end
      if (sweep) begin
        fill_read <= fill_write;
      end else if (issue_fill) begin
        fill_read <= ~fill_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_fill
    logic entry_load;
    logic entry_clock;

    assign entry_load = push & (fill_write == 1'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_op[entry] <= '0;
        fill_queue[entry] <= '0;
        fill_slot[entry] <= '0;
        fill_gen[entry] <= '0;
      end else if (entry_load) begin
        fill_op[entry] <= fl_op;
        fill_queue[entry] <= fl_queue;
        fill_slot[entry] <= fl_slot;
        fill_gen[entry] <= fl_gen;
      end
    end

    rxp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_load || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [DESC_BITS-1:0] data;

    always_ff @(posedge entry_clock) begin
      data <= fl_data;
    end

    assign fill_data[entry] = data;
  end

  logic [1:0]            oldest_op;
  logic [QUEUE_BITS-1:0] oldest_queue;
  logic [SLOT_BITS-1:0]  oldest_slot;
  logic [GEN_BITS-1:0]   oldest_gen;

  assign oldest_op = fill_op[fill_read];
  assign oldest_queue = fill_queue[fill_read];
  assign oldest_slot = fill_slot[fill_read];
  assign oldest_gen = fill_gen[fill_read];

  // S1 TO S3 OPERATION REGISTERS
  logic                  op1_valid;
  logic [2:0]            op1_kind;
  logic [QUEUE_BITS-1:0] op1_queue;
  logic [SLOT_BITS-1:0]  op1_slot;
  logic [GEN_BITS-1:0]   op1_gen;
  logic [1:0]            op1_entry;
  logic                  op1_entry_fill;          // fill buffer entry that holds the data

  logic                  op2_valid;
  logic [2:0]            op2_kind;
  logic [QUEUE_BITS-1:0] op2_queue;
  logic [SLOT_BITS-1:0]  op2_slot;
  logic [GEN_BITS-1:0]   op2_gen;
  logic [1:0]            op2_entry;
  logic [DESC_BITS-1:0]  op2_data;

  logic                  op3_valid;
  logic [2:0]            op3_kind;
  logic [QUEUE_BITS-1:0] op3_queue;
  logic [SLOT_BITS-1:0]  op3_slot;
  logic [GEN_BITS-1:0]   op3_gen;
  logic [1:0]            op3_entry;
  logic [DESC_BITS-1:0]  op3_data;

  // A pause in S3 cancels the younger stream operations in S1 and S2 one cycle later.
  logic kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
      op1_kind <= '0;
      op1_queue <= '0;
      op1_slot <= '0;
      op1_gen <= '0;
      op1_entry <= '0;
      op1_entry_fill <= 1'b0;
      op2_valid <= 1'b0;
      op2_kind <= '0;
      op2_queue <= '0;
      op2_slot <= '0;
      op2_gen <= '0;
      op2_entry <= '0;
      op3_valid <= 1'b0;
      op3_kind <= '0;
      op3_queue <= '0;
      op3_slot <= '0;
      op3_gen <= '0;
      op3_entry <= '0;
    end else begin
      op1_valid <= issue_stream | issue_fill;
      if (issue_fill) begin
        op1_kind <= {1'b0, oldest_op};
        op1_queue <= oldest_queue;
      end else begin
        op1_kind <= take_first ? KIND_FIRST : KIND_NEXT;
        op1_queue <= take_queue;
      end
      op1_slot <= oldest_slot;
      op1_gen <= oldest_gen;
      op1_entry_fill <= fill_read;
      op1_entry <= take_entry;

      op2_valid <= op1_valid & ~(op1_kind[2] & kill);
      op2_kind <= op1_kind;
      op2_queue <= op1_queue;
      op2_slot <= op1_slot;
      op2_gen <= op1_gen;
      op2_entry <= op1_entry;

      op3_valid <= op2_valid & ~(op2_kind[2] & kill);
      op3_kind <= op2_kind;
      op3_queue <= op2_queue;
      op3_slot <= op2_slot;
      op3_gen <= op2_gen;
      op3_entry <= op2_entry;
    end
  end

  // Only fills use the data, which follows the operation from S2 without reset or enable. In S1 it
  // is still in its fill buffer entry, which a new fill can overwrite no earlier than the edge that
  // copies it out.
  always_ff @(posedge clk) begin
    op2_data <= fill_data[op1_entry_fill];
    op3_data <= op2_data;
  end

  // S1 ROW READ
  assign state_ren = op1_valid;
  assign state_raddr = op1_queue[QUEUE_BITS-1:2];

  // S2 ROW REGISTER
  logic [2*FIELD_BITS-1:0] row_half;

  always_ff @(posedge clk) begin
    row_half <= op2_queue[1] ? state_rdata[63:32] : state_rdata[31:0];
  end

  // S3 BYPASS
  logic                  rec1_valid;
  logic [QUEUE_BITS-1:0] rec1_queue;
  logic [FIELD_BITS-1:0] rec1_field;
  logic                  rec2_valid;
  logic [QUEUE_BITS-1:0] rec2_queue;
  logic [FIELD_BITS-1:0] rec2_field;

  logic [FIELD_BITS-1:0] field_read;
  logic [FIELD_BITS-1:0] field_older;
  logic [FIELD_BITS-1:0] field_now;
  logic                  live;

  // The two writes before this one had not reached the macro when its row was read. Their queue
  // numbers are compared a cycle ahead, in S2.
  logic match1;
  logic match2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match1 <= 1'b0;
      match2 <= 1'b0;
    end else begin
      match1 <= live & (op3_queue == op2_queue);
      match2 <= rec1_valid & (rec1_queue == op2_queue);
    end
  end

  assign field_read = op3_queue[0] ? row_half[31:16] : row_half[15:0];
  assign field_older = match2 ? rec2_field : field_read;
  assign field_now = match1 ? rec1_field : field_older;

  // S3 FIELD DECODE
  logic [D-1:0][1:0]          slots_now;
  logic [SLOT_BITS-1:0]       head_now;
  logic [SIZE_CODE_BITS-1:0]  size_now;
  logic                       enable_now;
  logic [GEN_BITS-1:0]        gen_now;

  assign slots_now = field_now[2*D-1:0];
  assign head_now = field_now[HEAD_LSB +: SLOT_BITS];
  assign size_now = field_now[SIZE_LSB +: SIZE_CODE_BITS];
  assign enable_now = field_now[ENABLE_BIT];
  assign gen_now = field_now[GEN_LSB +: GEN_BITS];

  logic                 stream;
  logic [D-1:0]         head_hot;
  logic [D-1:0]         fill_hot;
  logic [D-1:0]         covered;
  logic [1:0]           head_state;
  logic [1:0]           fill_state;
  logic [SLOT_BITS-1:0] head_after;
  logic                 gen_match;
  logic [GEN_BITS-1:0]  packet_gen;        // generation of the last first buffer taken
  logic                 stale;
  logic                 take;
  logic                 pause;
  logic                 fill_ok;

  assign live = op3_valid & ~(op3_kind[2] & kill);
  assign stream = op3_kind[2];
  assign gen_match = op3_gen == gen_now;

  always_comb begin
    head_state = SLOT_EMPTY;
    fill_state = SLOT_EMPTY;
    for (int slot = 0; slot < D; slot++) begin
      head_hot[slot] = head_now == SLOT_BITS'(slot);
      fill_hot[slot] = op3_slot == SLOT_BITS'(slot);
      if (head_hot[slot]) begin
        head_state = slots_now[slot];
      end
      if (fill_hot[slot]) begin
        fill_state = slots_now[slot];
      end
    end
  end

  assign head_after = (head_now == SLOT_BITS'(D - 1)) ? '0 : head_now + 1'b1;

  // A ring-empty notice names fl_data[2:0] slots from op3_slot upward, modulo D.
  always_comb begin
    for (int slot = 0; slot < D; slot++) begin
      covered[slot] = (int'(op3_slot) < D) && ((slot + D - int'(op3_slot)) % D < int'(op3_data[2:0]));
    end
  end

  // A packet's first buffer also needs the queue enabled, while later buffers look at the slot and
  // the generation. A later buffer of a generation other than the packet's first is treated as an
  // EMPTY slot, so the packet is cut. Takes reach S3 in stream order and a packet's later takes
  // follow its first with no other packet's take between them, so one register holds the
  // generation of the packet whose later takes can arrive.
  assign stale = (op3_kind == KIND_NEXT) & (gen_now != packet_gen);
  assign take = stream & (enable_now | ~op3_kind[0]) & ~stale & (head_state == SLOT_CACHED);
  assign pause = stream & (enable_now | ~op3_kind[0]) & ~stale & (head_state == SLOT_AWAIT);
  assign fill_ok = (op3_kind == KIND_FILL) & enable_now & gen_match & (|fill_hot) & (fill_state != SLOT_CACHED);

  // S3 UPDATE
  logic [D-1:0][1:0]         slots_new;
  logic [SLOT_BITS-1:0]      head_new;
  logic [SIZE_CODE_BITS-1:0] size_new;
  logic                      enable_new;
  logic [GEN_BITS-1:0]       gen_new;
  logic [FIELD_BITS-1:0]     field_new;

  always_comb begin
    slots_new = slots_now;
    head_new = head_now;
    size_new = size_now;
    enable_new = enable_now;
    gen_new = gen_now;
    case (op3_kind)
      KIND_FIRST, KIND_NEXT: begin
        if (take) begin
          for (int slot = 0; slot < D; slot++) begin
            if (head_hot[slot]) begin
              slots_new[slot] = SLOT_AWAIT;
            end
          end
          head_new = head_after;
        end
      end
      KIND_FILL: begin
        for (int slot = 0; slot < D; slot++) begin
          if (fill_ok && fill_hot[slot]) begin
            slots_new[slot] = SLOT_CACHED;
          end
        end
      end
      KIND_EMPTY: begin
        for (int slot = 0; slot < D; slot++) begin
          if (gen_match && covered[slot] && slots_now[slot] == SLOT_AWAIT) begin
            slots_new[slot] = SLOT_EMPTY;
          end
        end
      end
      KIND_CONFIG: begin
        for (int slot = 0; slot < D; slot++) begin
          slots_new[slot] = op3_data[3] ? SLOT_AWAIT : SLOT_EMPTY;
        end
        head_new = '0;
        size_new = op3_data[2:0];
        enable_new = op3_data[3];
        gen_new = op3_gen;
      end
      default: ;
    endcase
  end

  assign field_new = FIELD_BITS'({gen_new, enable_new, size_new, head_new, slots_new});

  // S3 STATE WRITE AND SWEEP
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 1'b1;
    end else begin
      sweep_row <= '0;
    end
  end

  assign sweep_last = sweep & (&sweep_row);

  // Every live operation writes its whole field back, changed or not, so the bypass needs no masks.
  assign state_wen = sweep | live;
  assign state_waddr = sweep ? sweep_row : op3_queue[QUEUE_BITS-1:2];
  assign state_wdata = sweep ? '0 : {4{field_new}};
  assign state_wmask = sweep ? '1 : (64'hffff << {op3_queue[1:0], 4'b0000});

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      rec1_valid <= 1'b0;
      rec1_queue <= '0;
      rec1_field <= '0;
      rec2_valid <= 1'b0;
      rec2_queue <= '0;
      rec2_field <= '0;
    end else begin
      rec1_valid <= live;
      rec1_queue <= op3_queue;
      rec1_field <= field_new;
      rec2_valid <= rec1_valid;
      rec2_queue <= rec1_queue;
      rec2_field <= rec1_field;
    end
  end

  // S3 OUTCOME
  assign outcome_valid = live & stream;
  assign outcome_pause = pause;
  assign outcome_entry = op3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_gen <= '0;
    end else if (live && take && op3_kind == KIND_FIRST) begin
      packet_gen <= gen_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= 1'b0;
      result_valid <= 1'b0;
      result_entry <= '0;
      result_taken <= 1'b0;
      result_slot <= '0;
      result_parity <= 1'b0;
      result_size <= '0;
      count_inc <= 1'b0;
      count_clear <= 1'b0;
      count_queue <= '0;
    end else begin
      kill <= outcome_valid & pause;
      result_valid <= outcome_valid & ~pause;
      result_entry <= op3_entry;
      result_taken <= take;
      result_slot <= head_now;
      result_parity <= op3_queue[0];
      result_size <= size_now;
      count_inc <= live & take;
      count_clear <= live & (op3_kind == KIND_CONFIG);
      count_queue <= op3_queue;
    end
  end

  // S3 DESCRIPTOR ACCESS
  assign desc_read = live & stream;
  assign desc_write = live & fill_ok;
  assign desc_queue = op3_queue;
  assign desc_slot = op3_slot;
  assign desc_wdata = op3_data;

  assign idle = ~op1_valid & ~op2_valid & ~op3_valid & ~result_valid;

  // INVARIANTS
  // They hold in functional operation only. In test mode the flops take scan
  // patterns, and a simulation that runs this RTL inside a scanned netlist
  // feeds it the netlist's shifted values.
  property fresh_take_in_traffic;
    @(posedge clk) disable iff (!rst_n || test_mode)
      take_fresh |-> accepting && !take_waiting;
  endproperty

  property one_kind_of_issue;
    @(posedge clk) disable iff (!rst_n || test_mode)
      !(issue_stream && issue_fill);
  endproperty

  property no_operation_during_sweep;
    @(posedge clk) disable iff (!rst_n || test_mode)
      sweep |-> !op3_valid;
  endproperty

  property bypass_matches;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (match1 == (rec1_valid && rec1_queue == op3_queue)) && (match2 == (rec2_valid && rec2_queue == op3_queue));
  endproperty

  property head_within_ring;
    @(posedge clk) disable iff (!rst_n || test_mode)
      live |-> int'(head_now) < D;
  endproperty

  assert property (one_kind_of_issue);
  assert property (fresh_take_in_traffic);
  assert property (no_operation_during_sweep);
  assert property (head_within_ring);
  assert property (bypass_matches);

endmodule

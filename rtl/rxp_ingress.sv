// West port register, buffer boundaries of the beat stream and the payload delay line.
module rxp_ingress
  import rxp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      accepting,

  // PAYLOAD PORT
  input  logic                      pl_valid,
  output logic                      pl_ready,
  input  logic [BEAT_BITS-1:0]      pl_data,
  input  logic                      pl_sop,
  input  logic                      pl_eop,
  input  logic [QUEUE_BITS-1:0]     pl_queue,
  input  logic [4:0]                pl_tail,        // packet length modulo 32

  // TAKES
  output logic                      take_request,
  output logic                      take_first,
  output logic [QUEUE_BITS-1:0]     take_queue,
  input  logic                      take_accept,
  input  logic [1:0]                take_entry,
  input  logic                      result_valid,
  input  logic [1:0]                result_entry,
  input  logic                      result_taken,
  input  logic [SIZE_CODE_BITS-1:0] result_size,

  // END OF THE DELAY LINE
  input  logic                      flow,
  output logic                      beat_valid,
  output logic                      beat_sop,
  output logic                      beat_eop,
  output logic                      beat_attached,  // the beat carries a take
  output logic [4:0]                beat_tail,
  output logic [BEAT_BITS-1:0]      beat_data
);

  localparam int DELAY = 5;
  localparam int COUNT_BITS_BEAT = 10;             // beats in a 32 KB buffer

  // S0 WEST PORT REGISTER
  logic                  s0_valid;
  logic                  s0_sop;
  logic                  s0_eop;
  logic [QUEUE_BITS-1:0] s0_queue;
  logic [4:0]            s0_tail;
  logic                  s0_issued;
  logic [BEAT_BITS-1:0]  s0_data;

  // BUFFER TRACKING OF THE PACKET AT S0
  logic                       in_packet;
  logic                       takes_open;          // the packet may take further buffers
  logic                       size_known;
  logic                       waiting;
  logic [1:0]                 waiting_entry;
  logic [SIZE_CODE_BITS-1:0]  size;
  logic [COUNT_BITS_BEAT-1:0] count;               // beats of the current buffer already passed
  logic [QUEUE_BITS-1:0]      queue;

  logic                       at_end;              // the beat at S0 would end its buffer
  logic                       past_smallest;       // the beat at S0 could end the smallest buffer
  logic                       continuing;
  logic                       next_needed;
  logic                       hold;
  logic                       needs_take;
  logic                       attached;
  logic                       s0_ready;
  logic                       s0_moves;
  logic                       load;

  assign continuing = in_packet & takes_open & ~s0_sop & ~s0_eop;
  assign next_needed = continuing & at_end;

  // The beat that may end the smallest buffer waits until the size of its buffer is known.
  assign hold = ~s0_issued & continuing & ~size_known & past_smallest;

  // The tracking moves on when a take is accepted, so an issued beat keeps its take.
  assign needs_take = s0_sop | next_needed;
  assign attached = s0_issued | needs_take;
  assign take_request = s0_valid & needs_take & ~s0_issued;
  assign take_first = s0_sop;
  assign take_queue = s0_sop ? s0_queue : queue;

  assign s0_ready = s0_valid & ~hold & (~needs_take | s0_issued | take_accept);
  assign s0_moves = s0_ready & flow;
  assign pl_ready = accepting & (~s0_valid | s0_moves);
  assign load = pl_valid & pl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sop <= 1'b0;
      s0_eop <= 1'b0;
      s0_queue <= '0;
      s0_tail <= '0;
      s0_issued <= 1'b0;
    end else if (load) begin
      s0_valid <= 1'b1;
      s0_sop <= pl_sop;
      s0_eop <= pl_eop;
      s0_queue <= pl_queue;
      s0_tail <= pl_tail;
      s0_issued <= 1'b0;
    end else if (s0_moves) begin
      s0_valid <= 1'b0;
    end else if (take_accept) begin
      s0_issued <= 1'b1;
    end
  end

  logic s0_clock;

  rxp_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    s0_data <= pl_data;
  end

  // TRACKING
  logic                       size_known_next;
  logic [SIZE_CODE_BITS-1:0]  size_next;
  logic [COUNT_BITS_BEAT-1:0] count_next;
  logic [COUNT_BITS_BEAT-1:0] last_beat_next;
  logic                       result_mine;

  assign result_mine = result_valid & waiting & (result_entry == waiting_entry) & ~take_accept;

  always_comb begin
    size_known_next = size_known;
    size_next = size;
    count_next = count;
    if (take_accept) begin
      size_known_next = 1'b0;
    end else if (result_mine && result_taken) begin
      size_known_next = 1'b1;
      size_next = result_size;
    end
    if (s0_moves && s0_sop) begin
      count_next = COUNT_BITS_BEAT'(1);
    end else if (s0_moves && in_packet) begin
      count_next = attached ? '0 : count + 1'b1;
    end
  end

  // A buffer of 256 << size bytes holds 8 << size beats.
  assign last_beat_next = (COUNT_BITS_BEAT'(8) << size_next) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      takes_open <= 1'b0;
      size_known <= 1'b0;
      waiting <= 1'b0;
      waiting_entry <= '0;
      size <= '0;
      count <= '0;
      queue <= '0;
      at_end <= 1'b0;
      past_smallest <= 1'b0;
    end else begin
      size_known <= size_known_next;
      size <= size_next;
      count <= count_next;
      at_end <= size_known_next & (count_next == last_beat_next);
      past_smallest <= count_next >= COUNT_BITS_BEAT'(7);

      if (take_accept) begin
        waiting <= 1'b1;
        waiting_entry <= take_entry;
        if (s0_sop) begin
          takes_open <= 1'b1;
          queue <= s0_queue;
        end
      end else if (result_mine) begin
        waiting <= 1'b0;
        if (!result_taken) begin
          takes_open <= 1'b0;
        end
      end

      if (s0_moves && (s0_sop || in_packet)) begin
        in_packet <= ~s0_eop;
      end
    end
  end

  // DELAY LINE
  logic [DELAY-1:0]     delay_valid;
  logic [DELAY-1:0]     delay_sop;
  logic [DELAY-1:0]     delay_eop;
  logic [DELAY-1:0]     delay_attached;
  logic [4:0]           delay_tail [DELAY];
  logic [BEAT_BITS-1:0] delay_data [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_sop <= '0;
      delay_eop <= '0;
      delay_attached <= '0;
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_tail[stage] <= '0;
      end
    end else if (flow) begin
      delay_valid <= {delay_valid[DELAY-2:0], s0_ready};
      delay_sop <= {delay_sop[DELAY-2:0], s0_sop};
      delay_eop <= {delay_eop[DELAY-2:0], s0_eop};
      delay_attached <= {delay_attached[DELAY-2:0], attached};
      delay_tail[0] <= s0_tail;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_tail[stage] <= delay_tail[stage-1];
      end
    end
  end

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    logic stage_clock;
    logic stage_load;

    if (stage == 0) begin : g_first
      assign stage_load = flow & s0_ready;
    end else begin : g_later
      assign stage_load = flow & delay_valid[stage-1];
    end

    rxp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (stage_clock)
    );

    logic [BEAT_BITS-1:0] data;

    always_ff @(posedge stage_clock) begin
      data <= (stage == 0) ? s0_data : delay_data[stage-1];
    end

    assign delay_data[stage] = data;
  end

  assign beat_valid = delay_valid[DELAY-1];
  assign beat_sop = delay_sop[DELAY-1];
  assign beat_eop = delay_eop[DELAY-1];
  assign beat_attached = delay_attached[DELAY-1];
  assign beat_tail = delay_tail[DELAY-1];
  assign beat_data = delay_data[DELAY-1];

  // INVARIANTS
  property accept_only_requested;
    @(posedge clk) disable iff (!rst_n)
      take_accept |-> take_request;
  endproperty

  assert property (accept_only_requested);

endmodule

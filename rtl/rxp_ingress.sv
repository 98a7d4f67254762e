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
  input  logic                      take_open,      // a take can be issued this cycle
  output logic                      take_request,
  output logic                      take_first,
  output logic [QUEUE_BITS-1:0]     take_queue,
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

  localparam int DELAY = 4;
  localparam int BEAT_COUNT_BITS = 10;             // beats in a 32 KB buffer

  // BUFFER TRACKING OF THE ARRIVING PACKET
  logic                       in_packet;
  logic                       takes_open;          // the packet may take further buffers
  logic                       size_known;
  logic                       waiting;
  logic [1:0]                 waiting_entry;
  logic [SIZE_CODE_BITS-1:0]  size;
  logic [BEAT_COUNT_BITS-1:0] count;               // beats of the current buffer already taken in
  logic [QUEUE_BITS-1:0]      queue;
  logic                       at_end;              // the next beat would end its buffer
  logic                       unsure;              // the next beat may end a buffer of unknown size

  // S0 WEST PORT REGISTER
  logic                 s0_valid;
  logic                 s0_sop;
  logic                 s0_eop;
  logic                 s0_attached;
  logic [4:0]           s0_tail;
  logic [BEAT_BITS-1:0] s0_data;

  logic load;
  logic ends_buffer;

  // Each beat that starts a packet or ends a full buffer issues its take as it is transferred,
  // so the port accepts a beat only when a take could be issued and its buffer size is known.
  assign pl_ready = accepting & take_open & ~unsure & (~s0_valid | flow);
  assign load = pl_valid & pl_ready;
  assign ends_buffer = in_packet & takes_open & at_end & ~pl_sop & ~pl_eop;
  assign take_request = load & (pl_sop | ends_buffer);
  assign take_first = pl_sop;
  assign take_queue = pl_sop ? pl_queue : queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sop <= 1'b0;
      s0_eop <= 1'b0;
      s0_attached <= 1'b0;
      s0_tail <= '0;
    end else if (load) begin
      s0_valid <= 1'b1;
      s0_sop <= pl_sop;
      s0_eop <= pl_eop;
      s0_attached <= pl_sop | ends_buffer;
      s0_tail <= pl_tail;
    end else if (flow) begin
      s0_valid <= 1'b0;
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
  logic                       in_packet_next;
  logic                       takes_open_next;
  logic                       size_known_next;
  logic [SIZE_CODE_BITS-1:0]  size_next;
  logic [BEAT_COUNT_BITS-1:0] count_next;
  logic [BEAT_COUNT_BITS-1:0] last_beat_next;
  logic                       result_mine;

  assign result_mine = result_valid & waiting & (result_entry == waiting_entry);

  always_comb begin
    in_packet_next = in_packet;
    takes_open_next = takes_open;
    size_known_next = size_known;
    size_next = size;
    count_next = count;

    if (result_mine && result_taken) begin
      size_known_next = 1'b1;
      size_next = result_size;
    end else if (result_mine) begin
      takes_open_next = 1'b0;
    end

    if (load && pl_sop) begin
      in_packet_next = ~pl_eop;
      takes_open_next = 1'b1;
      size_known_next = 1'b0;
      count_next = BEAT_COUNT_BITS'(1);
    end else if (load && in_packet) begin
      in_packet_next = ~pl_eop;
      if (ends_buffer) begin
        size_known_next = 1'b0;
        count_next = '0;
      end else begin
        count_next = count + 1'b1;
      end
    end
  end

  // A buffer of 256 << size bytes holds 8 << size beats, the smallest eight.
  assign last_beat_next = (BEAT_COUNT_BITS'(8) << size_next) - 1'b1;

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
      unsure <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      takes_open <= takes_open_next;
      size_known <= size_known_next;
      size <= size_next;
      count <= count_next;
      at_end <= size_known_next & (count_next == last_beat_next);
      unsure <= in_packet_next & takes_open_next & ~size_known_next & (count_next >= BEAT_COUNT_BITS'(7));

      if (take_request) begin
        waiting <= 1'b1;
        waiting_entry <= take_entry;
      end else if (result_mine) begin
        waiting <= 1'b0;
      end

      if (load && pl_sop) begin
        queue <= pl_queue;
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
      delay_valid <= {delay_valid[DELAY-2:0], s0_valid};
      delay_sop <= {delay_sop[DELAY-2:0], s0_sop};
      delay_eop <= {delay_eop[DELAY-2:0], s0_eop};
      delay_attached <= {delay_attached[DELAY-2:0], s0_attached};
      delay_tail[0] <= s0_tail;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_tail[stage] <= delay_tail[stage-1];
      end
    end
  end

  // Each stage stores the complement of the one before it, because the kit's flip-flops have an
  // inverted output only, so the line needs no inverter between stages. An even number of stages
  // gives the beat back as it came.
  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    logic                 stage_clock;
    logic                 stage_load;
    logic [BEAT_BITS-1:0] source;
    logic [BEAT_BITS-1:0] data;

    if (stage == 0) begin : g_first
      assign stage_load = flow & s0_valid;
      assign source = s0_data;
    end else begin : g_later
      assign stage_load = flow & delay_valid[stage-1];
      assign source = delay_data[stage-1];
    end

    rxp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      data <= ~source;
    end

    assign delay_data[stage] = data;
  end

  assign beat_valid = delay_valid[DELAY-1];
  assign beat_sop = delay_sop[DELAY-1];
  assign beat_eop = delay_eop[DELAY-1];
  assign beat_attached = delay_attached[DELAY-1];
  assign beat_tail = delay_tail[DELAY-1];
  assign beat_data = (DELAY % 2 == 0) ? delay_data[DELAY-1] : ~delay_data[DELAY-1];

endmodule

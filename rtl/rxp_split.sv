// Places each beat of a packet into its buffers and marks buffer ends, cut packets and drops.
module rxp_split
  import rxp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // END OF THE DELAY LINE
  input  logic                       beat_valid,
  input  logic                       beat_sop,
  input  logic                       beat_eop,
  input  logic                       beat_attached,
  input  logic [4:0]                 beat_tail,
  output logic                       flow,

  // OLDEST TAKE
  input  logic                       head_done,
  input  logic                       head_taken,
  input  logic [QUEUE_BITS-1:0]      head_queue,
  input  logic [DESC_BITS-1:0]       head_desc,
  output logic                       consume,

  // BEATS TO THE ROTATOR
  input  logic                       write_ready,
  output logic                       write_valid,
  output logic [LINE_ADDR_BITS-1:0]  write_line,
  output logic [5:0]                 write_start,    // byte offset of the beat in its line
  output logic [5:0]                 write_count,    // valid bytes, 1 to 32
  output logic                       write_sop,
  output logic                       write_eop,
  output logic                       write_error,
  output logic                       write_final,    // the beat ends its buffer or packet
  output logic                       write_fresh,    // the beat starts a buffer
  output logic [QUEUE_BITS-1:0]      write_queue,

  output logic [DROP_COUNT_BITS-1:0] drop_count
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_WRITE,
    PACKET_DISCARD
  } packet_state_t;

  packet_state_t         packet;
  logic [ADDR_BITS-1:0]  next_addr;      // host address of the next beat
  logic                  next_fresh;
  logic [4:0]            tail;
  logic [QUEUE_BITS-1:0] queue;

  logic                 move;
  logic                 writing;
  logic                 buffer_end;
  logic                 cut;
  logic                 dropped;
  logic [ADDR_BITS-1:0] addr;
  logic [4:0]           tail_now;

  // A beat that carries a take waits at the split until the take is resolved.
  assign move = beat_valid & (~beat_attached | head_done) & write_ready;
  assign flow = ~beat_valid | move;
  assign consume = move & beat_attached;

  assign writing = beat_sop ? head_taken : (packet == PACKET_WRITE);
  assign buffer_end = ~beat_sop & beat_attached & (packet == PACKET_WRITE) & head_taken;
  assign cut = ~beat_sop & beat_attached & (packet == PACKET_WRITE) & ~head_taken;
  assign dropped = beat_sop & ~head_taken;

  assign addr = beat_sop ? head_desc : next_addr;
  assign tail_now = beat_sop ? beat_tail : tail;

  // BEAT TO THE ROTATOR
  assign write_valid = move & writing;
  assign write_line = addr[ADDR_BITS-1:6];
  assign write_start = addr[5:0];
  assign write_count = (beat_eop && tail_now != '0) ? {1'b0, tail_now} : 6'd32;
  assign write_sop = beat_sop;
  assign write_eop = beat_eop | cut;
  assign write_error = cut;
  assign write_final = beat_eop | buffer_end | cut;
  assign write_fresh = beat_sop | next_fresh;
  assign write_queue = beat_sop ? head_queue : queue;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= PACKET_IDLE;
      next_fresh <= 1'b0;
      tail <= '0;
      queue <= '0;
      drop_count <= '0;
    end else if (move) begin
      if (beat_sop) begin
        tail <= beat_tail;
        queue <= head_queue;
        next_fresh <= 1'b0;
        if (beat_eop) begin
          packet <= PACKET_IDLE;
        end else if (head_taken) begin
          packet <= PACKET_WRITE;
        end else begin
          packet <= PACKET_DISCARD;
        end
      end else begin
        next_fresh <= buffer_end;
        if (beat_eop) begin
          packet <= PACKET_IDLE;
        end else if (cut) begin
          packet <= PACKET_DISCARD;
        end
      end

      if ((dropped || cut) && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // The address of the next beat is data and follows only beats that are written. Both sums are
  // formed before the select, so the late beat flags only steer a mux.
  logic [ADDR_BITS-1:0] head_after;
  logic [ADDR_BITS-1:0] next_after;

  assign head_after = head_desc + ADDR_BITS'(BEAT_BYTES);
  assign next_after = next_addr + ADDR_BITS'(BEAT_BYTES);

  always_ff @(posedge clk) begin
    if (move && writing) begin
      if (buffer_end) begin
        next_addr <= head_desc;
      end else if (beat_sop) begin
        next_addr <= head_after;
      end else begin
        next_addr <= next_after;
      end
    end
  end

endmodule

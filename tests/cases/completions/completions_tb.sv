`timescale 1ns/1ps

// Directed cases of the top for generation reuse and short completions.
module completions_tb;
  import rxp_pkg::*;

  localparam int Q = 299;                  // queue under test, slice 0
  localparam int RING_CODE = 4;
  localparam int WAIT_LIMIT = 3000;        // cycles a case waits for one event
  localparam int STALL_CYCLES = 300;       // no request in this long counts as held back

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;
  always #10 tck = ~tck;
  always @(posedge clk) cycle <= cycle + 1;

  // TOP
  logic [SLICES-1:0]                 pl_valid = '0;
  logic [SLICES-1:0]                 pl_ready;
  logic [SLICES*BEAT_BITS-1:0]       pl_data = '0;
  logic [SLICES-1:0]                 pl_sop = '0;
  logic [SLICES-1:0]                 pl_eop = '0;
  logic [SLICES*QUEUE_BITS-1:0]      pl_queue = '0;
  logic [SLICES*LEN_BITS-1:0]        pl_len = '0;
  logic [SLICES-1:0]                 hw_valid;
  logic [SLICES*LINE_BITS-1:0]       hw_data;
  logic [SLICES*LINE_ADDR_BITS-1:0]  hw_addr;
  logic [SLICES*6-1:0]               hw_first;
  logic [SLICES*6-1:0]               hw_last;
  logic [SLICES*QUEUE_BITS-1:0]      hw_queue;
  logic [SLICES-1:0]                 hw_sop;
  logic [SLICES-1:0]                 hw_eop;
  logic [SLICES-1:0]                 hw_error;
  logic                              dr_valid;
  logic [ADDR_BITS-1:0]              dr_addr;
  logic [COUNT_BITS-1:0]             dr_count;
  logic [TAG_BITS-1:0]               dr_tag;
  logic                              cp_valid = 1'b0;
  logic                              cp_ready;
  logic                              cp_kind = 1'b0;
  logic [TAG_BITS-1:0]               cp_tag = '0;
  logic [COUNT_BITS-1:0]             cp_count = '0;
  logic [COMPLETION_BITS-1:0]        cp_data = '0;
  logic [SCAN_PORT_BITS-1:0]         scan_out;

  rxp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pl_valid      (pl_valid),
    .pl_ready      (pl_ready),
    .pl_data       (pl_data),
    .pl_sop        (pl_sop),
    .pl_eop        (pl_eop),
    .pl_queue      (pl_queue),
    .pl_len        (pl_len),
    .hw_valid      (hw_valid),
    .hw_ready      ({SLICES{1'b1}}),
    .hw_data       (hw_data),
    .hw_addr       (hw_addr),
    .hw_first      (hw_first),
    .hw_last       (hw_last),
    .hw_queue      (hw_queue),
    .hw_sop        (hw_sop),
    .hw_eop        (hw_eop),
    .hw_error      (hw_error),
    .dr_valid      (dr_valid),
    .dr_ready      (1'b1),
    .dr_addr       (dr_addr),
    .dr_count      (dr_count),
    .dr_tag        (dr_tag),
    .cp_valid      (cp_valid),
    .cp_ready      (cp_ready),
    .cp_kind       (cp_kind),
    .cp_tag        (cp_tag),
    .cp_count      (cp_count),
    .cp_data       (cp_data),
    .st_drop_count (),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .shift_phase   ()
  );

  // HOST MEMORY
  // Ring r lies at its own base and its entry i names buffer (r, i).
  longint unsigned ring_memory [longint unsigned];

  function automatic longint unsigned ring_base(int r);
    return 64'h0000_0200_0000_0000 + (longint'(r) << 16);
  endfunction

  function automatic longint unsigned buffer(int r, int i);
    return 64'h0000_0100_0000_0000 + (longint'(r) << 20) + (longint'(i) << 12);
  endfunction

  function automatic longint unsigned descriptor(longint unsigned addr);
    return ring_memory.exists(addr) ? ring_memory[addr] : 64'h0000_0DEA_D000_0000;
  endfunction

  // COMPLETION STREAM
  typedef struct {
    logic                       kind;
    logic [TAG_BITS-1:0]        tag;
    logic [COUNT_BITS-1:0]      count;
    logic [COMPLETION_BITS-1:0] data;
  } stream_item_t;

  stream_item_t stream [$];

  function automatic void post_config(logic [COMPLETION_BITS-1:0] bits);
    stream.push_back('{kind: CP_KIND_CONFIG, tag: '0, count: '0, data: bits});
  endfunction

  function automatic void post_ring(int r);
    logic [COMPLETION_BITS-1:0] bits;
    bits = '0;
    bits[3:0] = CONFIG_RING;
    bits[14:4] = 11'(Q);
    bits[79:16] = ring_base(r);
    bits[83:80] = 4'(RING_CODE);
    post_config(bits);
  endfunction

  function automatic void post_enable(bit enable);
    logic [COMPLETION_BITS-1:0] bits;
    bits = '0;
    bits[3:0] = CONFIG_ENABLE;
    bits[14:4] = 11'(Q);
    bits[16] = enable;
    post_config(bits);
  endfunction

  function automatic void post_doorbell(int r, int producer);
    logic [COMPLETION_BITS-1:0] bits;
    for (int i = 0; i < producer; i++) ring_memory[ring_base(r) + 8 * i] = buffer(r, i);
    bits = '0;
    bits[3:0] = CONFIG_DOORBELL;
    bits[14:4] = 11'(Q);
    bits[31:16] = 16'(producer);
    post_config(bits);
  endfunction

  always @(negedge clk) begin
    cp_valid = (stream.size() != 0);
    if (cp_valid) begin
      cp_kind = stream[0].kind;
      cp_tag = stream[0].tag;
      cp_count = stream[0].count;
      cp_data = stream[0].data;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cp_valid && cp_ready) void'(stream.pop_front());
  end

  // READS
  typedef struct {
    longint unsigned     addr;
    int                  count;
    logic [TAG_BITS-1:0] tag;
  } read_t;

  read_t reads [$];                        // taken from dr_ and not yet handled by the case
  int    errors = 0;

  function automatic int generation_of(logic [TAG_BITS-1:0] tag);
    return int'(tag[TAG_BITS - GLOBAL_QUEUE_BITS - GEN_BITS +: GEN_BITS]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && dr_valid) reads.push_back('{addr: dr_addr, count: int'(dr_count), tag: dr_tag});
  end

  // The completion carries the request's tag and cp_count as given. Lane k
  // holds ring entry k below the given number of lanes and a filler above.
  function automatic void complete(read_t read, int count, int lanes);
    logic [COMPLETION_BITS-1:0] data;
    data = '0;
    for (int k = 0; k < DESC_PER_QUEUE; k++) begin
      data[64 * k +: 64] = (k < lanes) ? descriptor(read.addr + 8 * k) : 64'h0000_0300_0000_0000;
    end
    stream.push_back('{kind: CP_KIND_DESC, tag: read.tag, count: COUNT_BITS'(count), data: data});
  endfunction

  task automatic next_read(output read_t read, input int limit = WAIT_LIMIT);
    for (int waited = 0; reads.size() == 0; waited++) begin
      if (waited == limit) begin
        read.count = 0;
        return;
      end
      @(posedge clk);
    end
    read = reads.pop_front();
  endtask

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0d: %s", cycle, text);
  endfunction

  // PACKETS
  // One 64-byte packet to Q on stream 0, which takes one buffer.
  longint unsigned written [$];            // line address of each first write

  always @(posedge clk) begin
    if (rst_n && hw_valid[0] && hw_sop[0]) written.push_back(hw_addr[0 +: LINE_ADDR_BITS]);
  end

  task automatic send_packet(output bit sent);
    sent = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      pl_valid[0] = 1'b1;
      pl_sop[0] = (beat == 0);
      pl_eop[0] = (beat == 1);
      pl_queue[0 +: QUEUE_BITS] = QUEUE_BITS'(Q);
      pl_len[0 +: LEN_BITS] = LEN_BITS'(64);
      for (int waited = 0; waited <= WAIT_LIMIT; waited++) begin
        @(posedge clk);
        if (pl_ready[0]) break;
        if (waited == WAIT_LIMIT) return;
      end
    end
    @(negedge clk);
    pl_valid[0] = 1'b0;
    sent = 1'b1;
  endtask

  task automatic expect_packet(longint unsigned address, string what, bit any_address = 1'b0);
    int first_new;
    bit sent;
    first_new = written.size();
    send_packet(sent);
    if (!sent) begin
      fail($sformatf("%s: the stream stopped", what));
      return;
    end
    for (int waited = 0; written.size() == first_new; waited++) begin
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("%s: the packet was not written within %0d cycles", what, WAIT_LIMIT));
        return;
      end
      @(posedge clk);
    end
    if (!any_address && written[first_new] != address >> 6) begin
      fail($sformatf("%s: written at line %h, expected %h", what, written[first_new], address >> 6));
    end else begin
      $display("%s: written at line %h", what, written[first_new]);
    end
  endtask

  task automatic settle(int cycles = 200);
    repeat (cycles) @(posedge clk);
  endtask

  // FIRST RING
  // Ring 0 with three entries: one read of two, a packet, and the refill read
  // of entry 2, which the case gets back without a completion.
  task automatic first_ring(output read_t refill);
    read_t read;
    post_ring(0);
    post_enable(1'b1);
    post_doorbell(0, 3);
    next_read(read);
    if (read.count != 2) fail($sformatf("first read of %0d descriptors, expected 2", read.count));
    complete(read, read.count, read.count);
    settle();
    expect_packet(buffer(0, 0), "packet on ring 0");
    next_read(refill);
    if (refill.count != 1 || refill.addr != ring_base(0) + 16)
      fail($sformatf("refill read of %0d at %h, expected 1 at entry 2", refill.count, refill.addr));
  endtask

  // CASES
  // reuse: sixteen ring packets and enables without reads, then a read of
  // the new ring. The held refill comes back first and must be dropped.
  task automatic case_reuse();
    read_t held;
    read_t read;
    first_ring(held);
    for (int r = 1; r <= 16; r++) begin
      post_ring(r);
      post_enable(1'b1);
    end
    post_doorbell(16, 1);
    next_read(read);
    if (read.count == 0) begin
      fail("no read of ring 16");
      return;
    end
    if (generation_of(read.tag) == generation_of(held.tag))
      fail($sformatf("the read of ring 16 carries generation %0d, which the held read carries", generation_of(read.tag)));
    complete(held, held.count, held.count);
    settle(50);
    complete(read, read.count, read.count);
    settle();
    expect_packet(buffer(16, 0), "packet on ring 16");
  endtask

  // limit: twenty rounds of a ring packet, an enable and a read of one
  // entry, every read held. When a round's read is held back, every held
  // read comes back, newest first, and the read must follow.
  task automatic case_limit();
    read_t held [$];
    read_t read;
    int    stalls;
    int    most;
    held.delete();
    first_ring(read);
    held.push_back(read);
    stalls = 0;
    most = 1;
    for (int r = 1; r <= 20; r++) begin
      post_ring(r);
      post_enable(1'b1);
      post_doorbell(r, 1);
      next_read(read, STALL_CYCLES);
      if (read.count == 0) begin
        stalls++;
        $display("round %0d: no read with %0d reads held, returning them", r, held.size());
        while (held.size() != 0) complete(held.pop_back(), 1, 1);
        next_read(read);
        if (read.count == 0) begin
          fail($sformatf("round %0d: no read after the held reads returned", r));
          return;
        end
      end
      foreach (held[k]) begin
        if (generation_of(read.tag) == generation_of(held[k].tag))
          fail($sformatf("round %0d: read at generation %0d while a held read carries it", r, generation_of(read.tag)));
      end
      if (read.addr != ring_base(r)) fail($sformatf("round %0d: read at %h, expected %h", r, read.addr, ring_base(r)));
      held.push_back(read);
      if (held.size() > most) most = held.size();
    end
    $display("limit: %0d rounds held back, at most %0d reads held", stalls, most);
    if (stalls != 1) fail($sformatf("%0d rounds held back, expected 1", stalls));
    while (held.size() != 0) complete(held.pop_back(), 1, 1);
    settle();
    expect_packet(buffer(20, 0), "packet on ring 20");
  endtask

  // short: a read of two answered with a count of 1. Both slots are filled,
  // the second from whatever the host put in lane 1, and the queue goes on.
  task automatic case_short();
    read_t read;
    post_ring(0);
    post_enable(1'b1);
    post_doorbell(0, 6);
    next_read(read);
    complete(read, 1, 1);
    settle();
    expect_packet(buffer(0, 0), "first packet");
    expect_packet(0, "second packet, into the undefined fill", 1'b1);
    for (int i = 0; i < 4; i++) begin
      next_read(read);
      if (read.count == 0) break;
      complete(read, read.count, read.count);
    end
    settle();
    expect_packet(buffer(0, 2), "third packet");
  endtask

  // empty: a read of two answered with a count of 0 fills both slots.
  task automatic case_empty();
    read_t read;
    post_ring(0);
    post_enable(1'b1);
    post_doorbell(0, 2);
    next_read(read);
    complete(read, 0, 2);
    settle();
    expect_packet(buffer(0, 0), "first packet");
    expect_packet(buffer(0, 1), "second packet");
  endtask

  // long: a read of one answered with a count of 2 fills its own slot only.
  task automatic case_long();
    read_t read;
    post_ring(0);
    post_enable(1'b1);
    post_doorbell(0, 1);
    next_read(read);
    complete(read, 2, 1);
    settle();
    post_doorbell(0, 2);
    next_read(read);
    complete(read, read.count, read.count);
    settle();
    expect_packet(buffer(0, 0), "first packet");
    expect_packet(buffer(0, 1), "second packet");
  endtask

  // RUN
  initial begin
    string case_name;
    if (!$value$plusargs("case=%s", case_name)) case_name = "reuse";
    repeat (10) @(posedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    for (int waited = 0; !cp_ready; waited++) begin
      if (waited == WAIT_LIMIT) begin
        $fatal(1, "CASE FAIL %s: no ready after the reset", case_name);
      end
      @(posedge clk);
    end
    case (case_name)
      "reuse": case_reuse();
      "limit": case_limit();
      "short": case_short();
      "empty": case_empty();
      "long":  case_long();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    settle();
    if (errors != 0) $fatal(1, "CASE FAIL %s: %0d errors", case_name, errors);
    $display("CASE PASS %s", case_name);
    $finish;
  end

endmodule

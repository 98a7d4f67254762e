`timescale 1ns/1ps

package rxp_top_tb_pkg;

  import rxp_pkg::*;

  // SIZES
  localparam int D = DESC_PER_QUEUE;
  localparam int STREAMS = SLICES;
  localparam int ALL_QUEUES = SLICES * QUEUES;
  localparam int COMPLETION_DELAY = 256;
  localparam int LATENCY_LIMIT = 12;
  localparam int REPORT_PATH_LIMIT = 17;   // first beat of a take to its queue's request, plus one per request of another slice
  localparam int DROP_COUNT_MAX = (1 << DROP_COUNT_BITS) - 1;

  // A configuration needs some cycles to reach the slice, and a fill some cycles
  // to reach its slot, so a packet sent inside these windows has no single outcome.
  localparam int CONFIG_SETTLE = 24;
  localparam int FILL_SETTLE = 32;
  localparam int UNCOVERED_LIMIT = 2000;   // cycles for a packet cut short on a slot past the producer
  localparam int LATE_WINDOW = 16;         // cycles a request of the old state may follow a ring or disable packet

  // A look that finds the look map's row queue full waits for the scan of all
  // 256 rows of its slice, which takes 1,024 cycles a pass in a quiet block and
  // may have just passed the row. Two passes and a margin bound it.
  localparam int LOOK_LIMIT = 2500;

  // buffer placement modes
  localparam int PLACE_ALIGNED = 0;
  localparam int PLACE_ODD = 1;
  localparam int PLACE_PAGE = 2;
  localparam int PLACE_CARRY = 3;
  localparam int PLACE_HIGH = 4;
  localparam int PLACE_MIXED = 5;
  localparam int PLACE_FIXED = 6;

  localparam int MAX_PRINTED_ERRORS = 40;

  // GENERATION RULES
  // The released top moves a queue's generation on at every ring packet and
  // disable. The newer one moves it only after a request at it, and its tag
  // holds the count less one above the first slot. The tag of a request for
  // more than one descriptor tells the two apart.
  localparam int GEN_RULE_UNKNOWN = 0;
  localparam int GEN_RULE_EVERY = 1;
  localparam int GEN_RULE_READ = 2;

  // A completion that the host holds is scheduled this far ahead until the
  // bench returns it.
  localparam int HOLD_DELAY = 1_000_000_000;
  localparam int HOLD_WAIT = 200;          // cycles without an awaited read before the held ones go back

  // An offered beat waits at most for a report, a look and a round trip of
  // its queue's refill, with a second round trip as margin.
  localparam int PROGRESS_LIMIT = LOOK_LIMIT + 2 * COMPLETION_DELAY;

  // The edge that samples a rise of scan_en and the 8 held off after it
  localparam int SCAN_ENABLE_EDGES = 9;

  // MACRO ACCESSES IN SHIFT
  // Set by the bench while test_mode and scan_en are high past the sampling
  // delay, and counted by checkers bound into the macro models. The bench
  // itself binds none, since it reaches no further than the top's ports; the
  // shift macro case (tests/cases/shift_macros) builds it with its checkers.
  bit macro_watch = 1'b0;
  int macro_checkers = 0;
  int macro_capture_accesses = 0;
  int macro_capture_slice_ports = 0;
  int macro_capture_top_ports = 0;
  int capture_edges = 0;
  int macro_accesses = 0;
  string macro_first_access = "";

  typedef struct {
    int queue;                 // local
    int length;
    int gap;                   // idle cycles before the first beat
    int beat_gap;              // percent chance of an idle cycle between beats
  } send_t;

  typedef struct {
    int unsigned seq;
    int queue;                 // global
    int length;
    int buffer_bytes;
    bit dropped;
    bit cut;
    bit unchecked;             // to a queue whose fills are undefined, so also dropped
    int unsigned first_index;
    int buffers;
    int epoch;
    longint sop_cycle;
    bit timed;
  } packet_t;

  typedef struct {
    longint unsigned line;
    int first;
    int last;
    int offset;
    bit sop;
    bit eop;
    bit error;
    longint unsigned key;
  } write_t;

  typedef struct {
    longint due;
    logic [TAG_BITS-1:0] tag;
    int count;
    logic [COMPLETION_BITS-1:0] data;
    int queue;
    int epoch;
    int unsigned first_index;
    int gen_moves;             // the queue's generation moves before its request
  } completion_t;

  typedef struct {
    logic [COMPLETION_BITS-1:0] bits;
    int epoch;
  } config_t;

  typedef struct {
    int queue;
    longint unsigned addr;
    int count;
    int slot;
    longint cycle;
  } request_record_t;

  // MACRO FAULTS
  localparam int SLICE_MACROS = 2 * D + 1;
  localparam int FAIL_BITS = SLICES * SLICE_MACROS + SLICES + 1;

  function automatic bit named(string names, string name);
    for (int start = 0; start + name.len() <= names.len(); start++) begin
      if (names.substr(start, start + name.len() - 1) == name) return 1;
    end
    return 0;
  endfunction

  // BIST_STATUS fail bits of the macros that +sram_fault makes faulty, alone or
  // with a list of names: each slice's cache state and descriptor macros, then
  // the ring index macros and the completion buffer.
  function automatic logic [FAIL_BITS-1:0] faulty_macros();
    string names;
    logic [FAIL_BITS-1:0] fail_bits;
    fail_bits = '0;
    if ($value$plusargs("sram_fault=%s", names)) begin
      for (int s = 0; s < SLICES; s++) begin
        fail_bits[s * SLICE_MACROS] = named(names, "fakeregfile_128x64");
        for (int k = 1; k < SLICE_MACROS; k++) fail_bits[s * SLICE_MACROS + k] = named(names, "fakeram_256x64");
        fail_bits[SLICES * SLICE_MACROS + s] = named(names, "fakeram7_256x256");
      end
      fail_bits[FAIL_BITS - 1] = named(names, "fakeram7_64x256");
    end else if ($test$plusargs("sram_fault")) begin
      fail_bits = '1;
    end
    return fail_bits;
  endfunction

  // PAYLOAD CONTENT
  function automatic logic [7:0] packet_byte(int unsigned seq, int offset);
    logic [31:0] x;
    x = seq * 32'h9E37_79B1 + offset * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic longint unsigned descriptor_key(int queue, int epoch, int unsigned index);
    return (longint'(queue) << 44) | (longint'(epoch & 20'hF_FFFF) << 24) | longint'(index & 24'hFF_FFFF);
  endfunction

  class rxp_top_tb_model;

    // RANDOM NUMBERS
    longint unsigned rng;

    function new(int seed);
      rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (rng == 0) rng = 1;
      epoch_counter = 0;
      for (int q = 0; q < ALL_QUEUES; q++) begin
        completion_delay[q] = COMPLETION_DELAY;
        placement[q] = PLACE_MIXED;
        fixed_offset[q] = 0;
        wrong_index[q] = -1;
        wrong_delta[q] = 0;
      end
      delay_low = 0;
      delay_high = 0;
      late_window = LATE_WINDOW;
      for (int s = 0; s < STREAMS; s++) begin
        drop_slack[s] = 0;
        unchecked_open[s] = 0;
      end
      clear_state();
      clear_host();
      errors = 0;
      trace_queue = -1;
      next_seq = 1;
      request_total = 0;
      completion_total = 0;
      config_total = 0;
      write_total = 0;
      latency_max = 0;
      latency_count = 0;
      look_latency_most = 0;
      look_latency_queue = -1;
      cp_idle_percent = 0;
      tag_limit = 0;
      gen_rule = GEN_RULE_UNKNOWN;
      gen_rule_request = 0;
      late_moves = 0;
    endfunction

    function longint unsigned random64();
      rng = rng ^ (rng >> 12);
      rng = rng ^ (rng << 25);
      rng = rng ^ (rng >> 27);
      return rng * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(random64() >> 33) % limit;
    endfunction

    function int between(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      if (percent <= 0) return 0;
      if (percent >= 100) return 1;
      return below(100) < percent;
    endfunction

    // ERRORS
    int errors;
    int trace_queue;

    function void trace(int q, longint cycle, string text);
      if (q == trace_queue) $display("trace %0d queue %0d: %s", cycle, q, text);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= MAX_PRINTED_ERRORS) $display("ERROR: %s", text);
      if (errors == MAX_PRINTED_ERRORS) $display("ERROR: further errors are counted but not printed");
    endfunction

    // HOST VIEW OF EACH QUEUE
    // Indices are kept unwrapped. The top sees them modulo 2^16.
    bit configured [ALL_QUEUES];
    bit enabled [ALL_QUEUES];
    int gen [ALL_QUEUES];
    int gen_every [ALL_QUEUES];         // the generation under the released rule
    int gen_moves [ALL_QUEUES];         // moves of gen since the reset, not wrapped
    bit read_at_gen [ALL_QUEUES];       // a request at gen seen since the last ring packet or disable
    bit gen_open [ALL_QUEUES];          // a request on its way may still have moved gen
    longint unsigned ring_base [ALL_QUEUES];
    int ring_code [ALL_QUEUES];
    int size_code [ALL_QUEUES];
    int unsigned producer [ALL_QUEUES];
    int unsigned fetch [ALL_QUEUES];
    int next_slot [ALL_QUEUES];
    int unsigned consume [ALL_QUEUES];
    int unsigned enable_fetch [ALL_QUEUES];
    int unsigned enable_consume [ALL_QUEUES];
    int epoch [ALL_QUEUES];
    longint settle_cycle [ALL_QUEUES];

    // state before the last disable or ring packet, for a request already on its way
    longint old_cycle [ALL_QUEUES];
    int old_gen [ALL_QUEUES];
    int old_gen_every [ALL_QUEUES];
    int old_gen_moves [ALL_QUEUES];
    longint unsigned old_base [ALL_QUEUES];
    int old_ring_code [ALL_QUEUES];
    int unsigned old_fetch [ALL_QUEUES];
    int unsigned old_limit [ALL_QUEUES];
    int old_next_slot [ALL_QUEUES];
    int old_epoch [ALL_QUEUES];
    int unsigned exposed_low [ALL_QUEUES];
    int unsigned exposed_high [ALL_QUEUES];

    // what the host has queued, ahead of the top
    longint unsigned host_base [ALL_QUEUES];
    int host_ring_code [ALL_QUEUES];
    int host_size_code [ALL_QUEUES];
    int unsigned host_producer [ALL_QUEUES];
    int host_epoch [ALL_QUEUES];

    int placement [ALL_QUEUES];
    int fixed_offset [ALL_QUEUES];
    int completion_delay [ALL_QUEUES];
    int delay_low;
    int delay_high;
    int delay_plan [ALL_QUEUES][$];
    int late_window;

    // HOST MEMORY
    longint unsigned ring_memory [longint unsigned];
    longint unsigned descriptor_of [longint unsigned];
    longint delivered_at [longint unsigned];

    // COMPLETION STREAM
    completion_t outstanding [$];
    config_t config_queue [$];
    int epoch_counter;
    bit cp_busy;
    bit cp_is_config;
    completion_t cp_item;
    config_t cp_config;
    int cp_idle_percent;
    bit hold_completions;
    int tag_limit;

    // A completion whose count differs from its request's leaves the queue's
    // fills undefined.
    int wrong_index [ALL_QUEUES];       // first index of the request to answer wrongly, or -1
    int wrong_delta [ALL_QUEUES];       // added to the request's count, the sum held within 0 to 7
    bit undefined [ALL_QUEUES];         // until the next reset

    request_record_t request_log [$];
    int request_total;
    int gen_rule;
    int gen_rule_request;               // number of the request that showed the rule
    int late_moves;                     // moves that only a late request showed
    int completion_total;
    int config_total;

    // SCOREBOARD
    packet_t expected [STREAMS][$];
    write_t writes [STREAMS][$];
    int expected_drops [STREAMS];
    int unsigned next_seq;
    int write_total;
    int latency_max;
    int latency_count;
    bit measure_latency;
    int drop_slack [STREAMS];           // drops that packets to undefined queues may add
    bit unchecked_open [STREAMS];       // an unchecked packet has written its first line

    // LOOK LATENCY
    // A queue counts as waiting for a look from the cycle it can be fetched by
    // the rules until its next request. Consumption counts from the first host
    // write of each buffer, because the top learns of a take only from the
    // slice's report.
    longint short_since [ALL_QUEUES];
    int look_latency_most;
    int look_latency_queue;

    // QUEUE STATE AFTER A RESET OR A SWEEP
    function void clear_state();
      for (int q = 0; q < ALL_QUEUES; q++) begin
        configured[q] = 0;
        enabled[q] = 0;
        gen[q] = 0;
        gen_every[q] = 0;
        gen_moves[q] = 0;
        read_at_gen[q] = 0;
        gen_open[q] = 0;
        ring_base[q] = 0;
        ring_code[q] = 0;
        size_code[q] = 0;
        producer[q] = 0;
        fetch[q] = 0;
        next_slot[q] = 0;
        consume[q] = 0;
        enable_fetch[q] = 0;
        enable_consume[q] = 0;
        undefined[q] = 0;
        wrong_index[q] = -1;
        epoch_counter++;
        epoch[q] = epoch_counter;
        settle_cycle[q] = 0;
        old_cycle[q] = -1000;
        short_since[q] = -1;
        exposed_low[q] = 0;
        exposed_high[q] = 0;
        delay_plan[q].delete();
      end
      descriptor_of.delete();
      delivered_at.delete();
      request_log.delete();
    endfunction

    // The host's own record of what it has asked for, kept across BIST because
    // configuration may already be queued for after it.
    function void clear_host();
      for (int q = 0; q < ALL_QUEUES; q++) begin
        host_base[q] = 0;
        host_ring_code[q] = 0;
        host_size_code[q] = 0;
        host_producer[q] = 0;
        host_epoch[q] = 0;
      end
      ring_memory.delete();
    endfunction

    // A core reset: the host stops its completion stream when rst_n falls.
    // Nothing offered while rst_n is low counts as a transfer, and the rest of
    // the state goes at release, when the host has dropped its outstanding reads.
    function void reset_asserted();
      outstanding.delete();
      config_queue.delete();
      cp_busy = 0;
      clear_host();
    endfunction

    function void reset_released();
      outstanding.delete();
      for (int s = 0; s < STREAMS; s++) begin
        expected[s].delete();
        writes[s].delete();
        build_buffer[s] = 0;
        build_offset[s] = 0;
        expected_drops[s] = 0;
        drop_slack[s] = 0;
        unchecked_open[s] = 0;
      end
      clear_state();
    endfunction

    // After BIST every queue is cleared again, but nothing was outstanding.
    function void sweep_after_bist();
      if (outstanding.size() != 0) error($sformatf("%0d completions still outstanding when BIST ended", outstanding.size()));
      for (int s = 0; s < STREAMS; s++) begin
        while (expected[s].size() != 0 && expected[s][0].dropped) void'(expected[s].pop_front());
        if (expected[s].size() != 0) error($sformatf("stream %0d has packets unwritten when BIST ended", s));
        expected[s].delete();
        writes[s].delete();
        build_buffer[s] = 0;
        unchecked_open[s] = 0;
      end
      clear_state();
    endfunction

    // BUFFER ADDRESSES
    function longint unsigned buffer_address(int q, int unsigned index);
      int mode;
      int bytes;
      longint unsigned region;
      longint unsigned offset;
      mode = placement[q];
      bytes = 256 << host_size_code[q];
      if (mode == PLACE_MIXED) mode = below(4);
      region = (longint'(q) << 32) | (longint'(host_epoch[q] & 15) << 28) | (longint'(index & 12'hFFF) << 16);
      case (mode)
        PLACE_ALIGNED: begin
          offset = 64 * longint'(below((65536 - bytes) / 64 + 1));
          return 64'h0000_1000_0000_0000 | region | offset;
        end
        PLACE_ODD: begin
          offset = longint'(below(65536 - bytes + 1));
          return 64'h0000_1000_0000_0000 | region | offset;
        end
        PLACE_PAGE: begin
          offset = 64'h1000 - longint'(between(1, (bytes < 2048 ? bytes : 2048) - 1));
          return 64'h0000_1000_0000_0000 | region | offset;
        end
        PLACE_FIXED: begin
          return 64'h0000_1000_0000_0000 | region | longint'(fixed_offset[q]);
        end
        PLACE_CARRY: begin
          return 64'h0000_8000_0000_0000 + ((longint'(q) * 64 + longint'(index & 63) + 1) << 32)
                 - longint'(between(1, bytes - 1));
        end
        default: begin
          offset = longint'(below(65536 - bytes + 1));
          return 64'hF000_0000_0000_0000 | region | offset;
        end
      endcase
    endfunction

    // HOST CONFIGURATION
    function void post_config(int op, int q, longint unsigned base, int ring, int size, int field);
      logic [COMPLETION_BITS-1:0] bits;
      config_t item;
      bits = '0;
      bits[3:0] = op[3:0];
      bits[14:4] = q[10:0];
      if (op == CONFIG_RING) begin
        bits[79:16] = base;
        bits[83:80] = ring[3:0];
        bits[86:84] = size[2:0];
      end else if (op == CONFIG_ENABLE) begin
        bits[16] = field[0];
      end else if (op == CONFIG_DOORBELL) begin
        bits[31:16] = field[15:0];
      end else begin
        bits[79:16] = base;
        bits[31:16] = field[15:0];
      end
      item.bits = bits;
      item.epoch = host_epoch[q];
      config_queue.push_back(item);
    endfunction

    function void post_ring(int q, int ring, int size, longint unsigned base = 0);
      epoch_counter++;
      host_epoch[q] = epoch_counter;
      if (base == 0) begin
        base = 64'h0000_0800_0000_0000 + (longint'(q) << 26) + (longint'(host_epoch[q] & 255) << 18);
        if (ring < 14) base = base + 8 * longint'(below(256));
      end
      host_base[q] = base;
      host_ring_code[q] = ring;
      host_size_code[q] = size;
      host_producer[q] = 0;
      post_config(CONFIG_RING, q, base, ring, size, 0);
    endfunction

    function void post_enable(int q, bit enable);
      post_config(CONFIG_ENABLE, q, 0, 0, 0, enable);
    endfunction

    // The host writes the new descriptors into its ring before the doorbell.
    // It never overwrites a ring entry that the top has not yet read.
    function void post_doorbell(int q, int unsigned new_producer);
      int unsigned size;
      size = 1 << host_ring_code[q];
      if (host_ring_code[q] == 0) begin
        error($sformatf("bench: doorbell for queue %0d before its ring", q));
        return;
      end
      if (new_producer - fetch_floor(q) > size) begin
        error($sformatf("bench: doorbell for queue %0d would overwrite unread descriptors", q));
        return;
      end
      for (int unsigned i = host_producer[q]; i < new_producer; i++) begin
        ring_memory[host_base[q] + 8 * longint'(i % size)] = buffer_address(q, i);
      end
      host_producer[q] = new_producer;
      post_config(CONFIG_DOORBELL, q, 0, 0, 0, int'(new_producer & 16'hFFFF));
    endfunction

    // Reads already made by the top, as far as the host can tell.
    function int unsigned fetch_floor(int q);
      if (host_epoch[q] != epoch[q]) return 0;
      return fetch[q];
    endfunction

    function void configure(int q, int ring, int size, int unsigned producer_value, bit enable = 1);
      post_ring(q, ring, size);
      if (producer_value != 0) post_doorbell(q, producer_value);
      if (enable) post_enable(q, 1);
    endfunction

    // COMPLETION STREAM DRIVER
    // Completions that are due go first, then queued configuration.
    function bit cp_next(longint cycle);
      if (cp_busy) return 1;
      if (!hold_completions && outstanding.size() != 0 && outstanding[0].due <= cycle) begin
        cp_item = outstanding.pop_front();
        cp_is_config = 0;
        cp_busy = 1;
      end else if (config_queue.size() != 0) begin
        cp_config = config_queue.pop_front();
        cp_is_config = 1;
        cp_busy = 1;
      end
      return cp_busy;
    endfunction

    function void cp_transfer(longint cycle);
      if (!cp_busy) begin
        error("bench: completion stream transfer with nothing presented");
        return;
      end
      cp_busy = 0;
      if (cp_is_config) begin
        apply_config(cp_config.bits, cp_config.epoch, cycle);
        config_total++;
      end else begin
        deliver(cp_item, cycle);
        completion_total++;
      end
    endfunction

    function void deliver(completion_t item, longint cycle);
      trace(item.queue, cycle, $sformatf("completion for index %0d count %0d", item.first_index, item.count));
      for (int k = 0; k < item.count; k++) begin
        delivered_at[descriptor_key(item.queue, item.epoch, item.first_index + k)] = cycle;
      end
    endfunction

    function void apply_config(logic [COMPLETION_BITS-1:0] bits, int config_epoch, longint cycle);
      int q;
      int unsigned value;
      int unsigned credit;
      q = int'(bits[14:4]);
      trace(q, cycle, $sformatf("configuration %h", bits[86:0]));
      if ((bits[3:0] == CONFIG_RING || (bits[3:0] == CONFIG_ENABLE && !bits[16])) && enabled[q]) save_old(q, cycle);
      if (bits[3:0] == CONFIG_RING || (bits[3:0] == CONFIG_ENABLE && !bits[16])) short_since[q] = -1;
      case (bits[3:0])
        CONFIG_RING: begin
          move_gen(q);
          configured[q] = 1;
          enabled[q] = 0;
          epoch[q] = config_epoch;
          ring_base[q] = bits[79:16];
          ring_code[q] = int'(bits[83:80]);
          size_code[q] = int'(bits[86:84]);
          producer[q] = 0;
          fetch[q] = 0;
          next_slot[q] = 0;
          consume[q] = 0;
          enable_fetch[q] = 0;
          enable_consume[q] = 0;
          exposed_low[q] = 0;
          exposed_high[q] = 0;
          settle_cycle[q] = cycle + CONFIG_SETTLE;
        end
        CONFIG_ENABLE: begin
          if (bits[16] && !enabled[q] && configured[q]) begin
            enabled[q] = 1;
            next_slot[q] = 0;
            enable_fetch[q] = fetch[q];
            consume[q] = fetch[q];
            enable_consume[q] = consume[q];
            exposed_low[q] = 0;
            exposed_high[q] = 0;
            settle_cycle[q] = cycle + CONFIG_SETTLE;
          end else if (!bits[16] && enabled[q]) begin
            move_gen(q);
            enabled[q] = 0;
            settle_cycle[q] = cycle + CONFIG_SETTLE;
          end
        end
        CONFIG_DOORBELL: begin
          value = (producer[q] & 32'hFFFF_0000) | int'(bits[31:16]);
          if (value < producer[q]) value += 32'h1_0000;
          if (enabled[q]) begin
            credit = credit_limit(q);
            if (producer[q] < credit && value > producer[q]) begin
              if (exposed_high[q] <= exposed_low[q]) exposed_low[q] = producer[q];
              exposed_high[q] = value < credit ? value : credit;
            end
          end
          producer[q] = value;
        end
        default: ;
      endcase
      look_due(q, cycle);
    endfunction

    function void save_old(int q, longint cycle);
      old_cycle[q] = cycle;
      old_gen[q] = gen[q];
      old_gen_every[q] = gen_every[q];
      old_gen_moves[q] = gen_moves[q];
      old_base[q] = ring_base[q];
      old_ring_code[q] = ring_code[q];
      old_fetch[q] = fetch[q];
      old_limit[q] = credit_limit(q) < producer[q] ? credit_limit(q) : producer[q];
      old_next_slot[q] = next_slot[q];
      old_epoch[q] = epoch[q];
    endfunction

    // GENERATION MOVES
    // A ring packet or a disable of an enabled queue moves gen on when a
    // request at it has been seen. When none has, gen stays, but a request
    // made just before the packet may still be on its way, and the top will
    // then have moved gen after all. That request shows the move.
    function void move_gen(int q);
      gen_every[q] = (gen_every[q] + 1) & 15;
      if (read_at_gen[q]) begin
        gen_moves[q]++;
        gen[q] = gen_moves[q] & 15;
        gen_open[q] = 0;
      end else if (enabled[q]) begin
        gen_open[q] = 1;
      end
      read_at_gen[q] = 0;
    endfunction

    function void late_move(int q);
      if (!gen_open[q] || gen_rule == GEN_RULE_EVERY) return;
      gen_moves[q]++;
      gen[q] = gen_moves[q] & 15;
      gen_open[q] = 0;
      late_moves++;
    endfunction

    // Before the rule is known a request may carry either generation.
    function int expected_gen(int q, int g);
      if (gen_rule == GEN_RULE_EVERY) return gen_every[q];
      if (gen_rule == GEN_RULE_UNKNOWN && g == gen_every[q]) return gen_every[q];
      return gen[q];
    endfunction

    function bit old_gen_matches(int q, int g);
      if (gen_rule == GEN_RULE_EVERY) return g == old_gen_every[q];
      if (gen_rule == GEN_RULE_READ) return g == old_gen[q];
      return g == old_gen[q] || g == old_gen_every[q];
    endfunction

    // The field above the first slot holds the count less one in the newer
    // tag and is 0 in the released one, so only a count above 1 shows the rule.
    function void learn_gen_rule(int q, int count, int count_field);
      int shown;
      if (count_field != 0 && count_field != count - 1) begin
        error($sformatf("request for queue %0d of count %0d carries %0d above its first slot", q, count, count_field));
        return;
      end
      if (count < 2) return;
      shown = (count_field == count - 1) ? GEN_RULE_READ : GEN_RULE_EVERY;
      if (gen_rule == GEN_RULE_UNKNOWN) begin
        gen_rule = shown;
        gen_rule_request = request_total;
      end else if (shown != gen_rule) begin
        error($sformatf("request for queue %0d of count %0d carries %0d above its first slot, unlike the requests before it", q, count, count_field));
      end
    endfunction

    function string gen_rule_text();
      if (gen_rule == GEN_RULE_EVERY) return $sformatf("moved by every ring packet and disable, shown by request %0d", gen_rule_request);
      if (gen_rule == GEN_RULE_READ)
        return $sformatf("moved only after a request at it, shown by request %0d, %0d moves shown by late requests", gen_rule_request, late_moves);
      return "not shown, no request was for more than one descriptor";
    endfunction

    // Under the newer rule no request may carry a generation that a read of
    // an earlier generation of its queue still carries.
    function void check_gen_reuse(int q, int g);
      foreach (outstanding[i]) begin
        if (outstanding[i].queue == q && outstanding[i].gen_moves < gen_moves[q] && (outstanding[i].gen_moves & 15) == g) begin
          error($sformatf("request for queue %0d carries generation %0d while a read of that generation %0d moves back is out",
                          q, g, gen_moves[q] - outstanding[i].gen_moves));
          return;
        end
      end
      if (cp_busy && !cp_is_config && cp_item.queue == q && cp_item.gen_moves < gen_moves[q] && (cp_item.gen_moves & 15) == g)
        error($sformatf("request for queue %0d carries generation %0d while a read of that generation is on the completion stream", q, g));
    endfunction

    // A request made just before a disable or ring packet may leave after it.
    // It must then match the old state exactly, and its completion is stale.
    function bit late_request(int q, int g, int slot, longint unsigned addr, int count, longint cycle, output int unsigned first);
      int unsigned size;
      first = old_fetch[q];
      if (cycle > old_cycle[q] + late_window || !old_gen_matches(q, g)) return 0;
      size = 1 << old_ring_code[q];
      if (slot != old_next_slot[q] || addr != old_base[q] + 8 * longint'(old_fetch[q] % size) ||
          count < 1 || count > D || old_fetch[q] + count > old_limit[q] || (old_fetch[q] % size) + count > size)
        return 0;
      old_fetch[q] = old_fetch[q] + count;
      old_next_slot[q] = (old_next_slot[q] + count) % D;
      return 1;
    endfunction

    function int unsigned credit_limit(int q);
      return enable_fetch[q] + D + (consume[q] - enable_consume[q]);
    endfunction

    function bit fetchable(int q);
      int unsigned limit;
      if (!configured[q] || !enabled[q]) return 0;
      limit = credit_limit(q) < producer[q] ? credit_limit(q) : producer[q];
      return fetch[q] < limit;
    endfunction

    function void look_due(int q, longint cycle);
      if (short_since[q] < 0 && fetchable(q)) short_since[q] = cycle;
    endfunction

    function void look_seen(int q, longint cycle);
      if (short_since[q] >= 0 && cycle - short_since[q] > look_latency_most) begin
        look_latency_most = int'(cycle - short_since[q]);
        look_latency_queue = q;
      end
      short_since[q] = -1;
      look_due(q, cycle);
    endfunction

    // DESCRIPTOR REQUESTS
    function void request(longint unsigned addr, int count, logic [TAG_BITS-1:0] tag, longint cycle);
      int q;
      int g;
      int slot;
      int unsigned size;
      int unsigned position;
      int unsigned credit;
      completion_t item;
      longint unsigned value;
      request_record_t record;
      int unsigned late_first;
      int field;
      int want_gen;

      request_total++;
      q = int'(tag[TAG_BITS-1 -: GLOBAL_QUEUE_BITS]);
      // Below the generation the tag has the first slot, with the count less
      // one above it in the newer encoding, so the slot is read modulo D.
      g = int'(tag[TAG_BITS-1-GLOBAL_QUEUE_BITS -: GEN_BITS]);
      field = int'(tag[TAG_BITS-1-GLOBAL_QUEUE_BITS-GEN_BITS:0]);
      slot = field % D;
      record.queue = q;
      record.addr = addr;
      record.count = count;
      record.slot = slot;
      record.cycle = cycle;
      request_log.push_back(record);
      trace(q, cycle, $sformatf("request addr %h count %0d generation %0d slot %0d (fetch %0d producer %0d credit %0d)",
                                addr, count, g, slot, fetch[q], producer[q], credit_limit(q)));
      if (undefined[q]) begin
        answer_undefined(q, addr, count, tag, cycle);
        return;
      end
      learn_gen_rule(q, count, field / D);
      want_gen = expected_gen(q, g);

      if ((!enabled[q] || g != want_gen || gen_open[q]) && late_request(q, g, slot, addr, count, cycle, late_first)) begin
        late_move(q);
        item.tag = tag;
        item.count = count;
        item.data = {random64(), random64(), random64(), random64()};
        item.queue = q;
        item.epoch = old_epoch[q];
        item.first_index = late_first;
        item.gen_moves = old_gen_moves[q];
        item.due = cycle + completion_delay[q];
        schedule(item);
        // On the same ring the top's fetch index already counted this request
        // when the queue was enabled again, so the new indices start after it.
        if (old_epoch[q] == epoch[q]) begin
          fetch[q] = fetch[q] + count;
          if (enabled[q]) begin
            if (consume[q] != enable_consume[q]) error($sformatf("bench: queue %0d used before its late request was seen", q));
            consume[q] = consume[q] + count;
            enable_fetch[q] = enable_fetch[q] + count;
            enable_consume[q] = enable_consume[q] + count;
          end
        end
        return;
      end
      if (!configured[q] || !enabled[q]) begin
        error($sformatf("request for queue %0d, which is not enabled (addr %h count %0d)", q, addr, count));
        return;
      end
      size = 1 << ring_code[q];
      position = fetch[q] % size;
      credit = credit_limit(q);
      if (g != want_gen) error($sformatf("request for queue %0d carries generation %0d, expected %0d", q, g, want_gen));
      if (gen_rule == GEN_RULE_READ) check_gen_reuse(q, g);
      read_at_gen[q] = 1;
      gen_open[q] = 0;
      if (slot != next_slot[q]) error($sformatf("request for queue %0d carries slot %0d, expected %0d", q, slot, next_slot[q]));
      if (addr != ring_base[q] + 8 * longint'(position))
        error($sformatf("request for queue %0d reads %h, expected %h (index %0d)", q, addr, ring_base[q] + 8 * longint'(position), fetch[q]));
      if (count < 1 || count > D) error($sformatf("request for queue %0d has count %0d", q, count));
      if (fetch[q] + count > producer[q])
        error($sformatf("request for queue %0d reads past the producer (fetch %0d count %0d producer %0d)", q, fetch[q], count, producer[q]));
      if (position + count > size)
        error($sformatf("request for queue %0d wraps past the ring end (position %0d count %0d size %0d)", q, position, count, size));
      if (fetch[q] + count > credit)
        error($sformatf("request for queue %0d reads past its credit: %0d descriptors requested since its last enable, %0d consumed since then, D = %0d (fetch %0d count %0d)",
                        q, fetch[q] + count - enable_fetch[q], consume[q] - enable_consume[q], D, fetch[q], count));

      item.tag = tag;
      item.count = count;
      item.data = {random64(), random64(), random64(), random64()};
      for (int k = 0; k < count && k < 4; k++) begin
        if (ring_memory.exists(addr + 8 * longint'(k))) value = ring_memory[addr + 8 * longint'(k)];
        else value = random64();
        item.data[64 * k +: 64] = value;
        descriptor_of[descriptor_key(q, epoch[q], fetch[q] + k)] = value;
      end
      item.queue = q;
      item.epoch = epoch[q];
      item.first_index = fetch[q];
      item.gen_moves = gen_moves[q];
      fetch[q] = fetch[q] + count;
      next_slot[q] = (next_slot[q] + count) % D;
      look_seen(q, cycle);

      if (delay_plan[q].size() != 0) item.due = cycle + delay_plan[q].pop_front();
      else if (delay_high != 0) item.due = cycle + between(delay_low, delay_high);
      else item.due = cycle + completion_delay[q];
      schedule(item);
    endfunction

    function void schedule(completion_t item);
      int place;
      if (wrong_index[item.queue] >= 0 && item.epoch == epoch[item.queue] && int'(item.first_index) == wrong_index[item.queue]) begin
        trace(item.queue, item.due, $sformatf("completion for index %0d, due now, carries count %0d", item.first_index,
                                              item.count + wrong_delta[item.queue]));
        item.count = item.count + wrong_delta[item.queue];
        if (item.count < 0) item.count = 0;
        if (item.count > 7) item.count = 7;
        undefined[item.queue] = 1;
        wrong_index[item.queue] = -1;
      end
      place = outstanding.size();
      while (place > 0 && outstanding[place - 1].due > item.due) place--;
      outstanding.insert(place, item);
    endfunction

    // A queue whose fills are undefined gets its descriptors as read from the
    // ring, with no check of the request.
    function void answer_undefined(int q, longint unsigned addr, int count, logic [TAG_BITS-1:0] tag, longint cycle);
      completion_t item;
      item.tag = tag;
      item.count = count;
      item.data = {random64(), random64(), random64(), random64()};
      for (int k = 0; k < count && k < 4; k++) begin
        if (ring_memory.exists(addr + 8 * longint'(k))) item.data[64 * k +: 64] = ring_memory[addr + 8 * longint'(k)];
      end
      item.queue = q;
      item.epoch = epoch[q];
      item.first_index = 0;
      item.gen_moves = gen_moves[q];
      item.due = cycle + completion_delay[q];
      schedule(item);
    endfunction

    // HELD COMPLETIONS
    function bit held(completion_t item, longint cycle);
      return item.due > cycle + HOLD_DELAY / 2;
    endfunction

    function int held_count(int q, longint cycle);
      int total;
      total = 0;
      foreach (outstanding[i]) if (outstanding[i].queue == q && held(outstanding[i], cycle)) total++;
      return total;
    endfunction

    function int outstanding_for(int q);
      int total;
      total = 0;
      foreach (outstanding[i]) if (outstanding[i].queue == q) total++;
      if (cp_busy && !cp_is_config && cp_item.queue == q) total++;
      return total;
    endfunction

    // The held completions of a queue go back gap cycles apart, in the order
    // of their requests or shuffled. With current_last, those of the queue's
    // present ring follow the rest.
    function void release_held(int q, longint cycle, int gap, bit shuffle, bit current_last);
      completion_t items [$];
      completion_t ordered [$];
      completion_t swap;
      int pick;
      for (int i = outstanding.size() - 1; i >= 0; i--) begin
        if (outstanding[i].queue == q && held(outstanding[i], cycle)) begin
          items.push_front(outstanding[i]);
          outstanding.delete(i);
        end
      end
      if (shuffle) begin
        for (int k = items.size() - 1; k > 0; k--) begin
          pick = below(k + 1);
          swap = items[k];
          items[k] = items[pick];
          items[pick] = swap;
        end
      end
      foreach (items[i]) if (!current_last || items[i].epoch != epoch[q]) ordered.push_back(items[i]);
      foreach (items[i]) if (current_last && items[i].epoch == epoch[q]) ordered.push_back(items[i]);
      foreach (ordered[i]) begin
        ordered[i].due = cycle + 1 + longint'(i) * gap;
        trace(q, cycle, $sformatf("held completion for index %0d returned at cycle %0d", ordered[i].first_index, ordered[i].due));
        schedule(ordered[i]);
      end
    endfunction

    function bit host_ready_for_requests();
      if (tag_limit == 0) return 1;
      return outstanding.size() + (cp_busy && !cp_is_config ? 1 : 0) < tag_limit;
    endfunction

    // PACKETS
    // Outcome under the settled rules: a buffer exists for every index below the
    // producer, and the first index at or past it finds its slot empty.
    function packet_t packet_start(int s, int local_queue, int length, int unsigned seq, longint cycle);
      packet_t p;
      int q;
      int need;
      int unsigned available;
      int taken;

      q = s * QUEUES + local_queue;
      p.seq = seq;
      p.queue = q;
      p.length = length;
      p.buffer_bytes = 256 << size_code[q];
      p.dropped = 0;
      p.cut = 0;
      p.unchecked = 0;
      p.first_index = consume[q];
      p.buffers = 0;
      p.epoch = epoch[q];
      p.sop_cycle = cycle;
      p.timed = measure_latency;

      if (length < 64 || length >= (1 << LEN_BITS)) error($sformatf("bench: packet length %0d out of range", length));
      if (cycle < settle_cycle[q])
        error($sformatf("bench: packet to queue %0d sent %0d cycles after its configuration", q, cycle - settle_cycle[q] + CONFIG_SETTLE));

      if (undefined[q]) begin
        p.dropped = 1;
        p.unchecked = 1;
        if (drop_slack[s] < DROP_COUNT_MAX) drop_slack[s]++;
        trace(q, cycle, $sformatf("packet %0d length %0d: not checked, the queue's fills are undefined", seq, length));
        expected[s].push_back(p);
        return p;
      end

      if (!enabled[q]) begin
        p.dropped = 1;
      end else begin
        need = (length + p.buffer_bytes - 1) / p.buffer_bytes;
        available = producer[q] > consume[q] ? producer[q] - consume[q] : 0;
        taken = (available < need) ? int'(available) : need;
        check_exposed(q, consume[q], consume[q] + taken + 1, cycle);
        if (taken == 0) begin
          p.dropped = 1;
        end else begin
          p.buffers = taken;
          p.cut = taken < need;
          consume[q] = consume[q] + taken;
        end
      end
      if (p.dropped || p.cut) begin
        if (expected_drops[s] < DROP_COUNT_MAX) expected_drops[s]++;
      end
      trace(q, cycle, $sformatf("packet %0d length %0d: %s, indices %0d to %0d", seq, length,
                                p.dropped ? "dropped" : (p.cut ? "cut short" : "served"), p.first_index, p.first_index + p.buffers - 1));
      expected[s].push_back(p);
      return p;
    endfunction

    // A doorbell that refills slots already marked empty leaves them empty until
    // the fill arrives, so packets must wait for those fills.
    function void check_exposed(int q, int unsigned low, int unsigned high, longint cycle);
      longint unsigned key;
      if (exposed_high[q] <= exposed_low[q]) return;
      for (int unsigned i = exposed_low[q]; i < exposed_high[q]; i++) begin
        if (i < low || i >= high) continue;
        key = descriptor_key(q, epoch[q], i);
        if (!delivered_at.exists(key) || delivered_at[key] + FILL_SETTLE > cycle) begin
          error($sformatf("bench: packet to queue %0d needs index %0d before its fill has settled", q, i));
          return;
        end
      end
    endfunction

    // HOST WRITES
    // A packet's writes are built one buffer at a time, because a later buffer's
    // descriptor may arrive only after the packet has started.
    int build_buffer [STREAMS];
    int build_offset [STREAMS];

    function void build_writes(int s);
      packet_t p;
      write_t w;
      int room;
      int bytes;
      int b;
      longint unsigned addr;
      longint unsigned key;
      p = expected[s][0];
      b = build_buffer[s];
      key = descriptor_key(p.queue, p.epoch, p.first_index + b);
      if (!descriptor_of.exists(key)) begin
        error($sformatf("stream %0d: packet %0d to queue %0d writes buffer %0d (index %0d) before that descriptor was read",
                        s, p.seq, p.queue, b, p.first_index + b));
        addr = 0;
      end else begin
        addr = descriptor_of[key];
      end
      room = p.buffer_bytes;
      while (room > 0 && build_offset[s] < p.length) begin
        bytes = 64 - int'(addr & 63);
        if (bytes > room) bytes = room;
        if (bytes > p.length - build_offset[s]) bytes = p.length - build_offset[s];
        w.line = addr >> 6;
        w.first = int'(addr & 63);
        w.last = w.first + bytes - 1;
        w.offset = build_offset[s];
        w.sop = (build_offset[s] == 0);
        w.eop = 0;
        w.error = 0;
        w.key = key;
        writes[s].push_back(w);
        addr += bytes;
        room -= bytes;
        build_offset[s] += bytes;
      end
      build_buffer[s] = b + 1;
      if (build_buffer[s] == p.buffers) begin
        writes[s][writes[s].size() - 1].eop = 1;
        writes[s][writes[s].size() - 1].error = p.cut;
      end
    endfunction

    function void host_write(int s, longint unsigned line, int first, int last, int queue,
                             bit sop, bit eop, bit error_flag, logic [LINE_BITS-1:0] data, longint cycle);
      write_t w;
      packet_t p;
      logic [7:0] want;
      int mismatches;

      write_total++;
      if (writes[s].size() == 0 && build_buffer[s] == 0 && unchecked_write(s, queue, sop, eop)) return;
      if (writes[s].size() == 0) begin
        if (build_buffer[s] == 0) begin
          while (expected[s].size() != 0 && expected[s][0].dropped) void'(expected[s].pop_front());
          if (expected[s].size() == 0) begin
            error($sformatf("stream %0d: host write to line %h queue %0d at cycle %0d with no packet expected", s, line, queue, cycle));
            return;
          end
          build_offset[s] = 0;
        end
        build_writes(s);
        look_due(expected[s][0].queue, cycle);
      end
      p = expected[s][0];
      w = writes[s].pop_front();

      if (line != w.line || first != w.first || last != w.last || sop != w.sop || eop != w.eop || error_flag != w.error)
        error($sformatf("stream %0d packet %0d queue %0d: write line %h [%0d:%0d] sop %0d eop %0d error %0d, expected line %h [%0d:%0d] sop %0d eop %0d error %0d",
                        s, p.seq, p.queue, line, first, last, sop, eop, error_flag, w.line, w.first, w.last, w.sop, w.eop, w.error));
      if (queue != p.queue % QUEUES)
        error($sformatf("stream %0d packet %0d: write names queue %0d, expected %0d", s, p.seq, queue, p.queue % QUEUES));
      if (!delivered_at.exists(w.key) || delivered_at[w.key] >= cycle)
        error($sformatf("stream %0d packet %0d: write uses a buffer before its completion arrived", s, p.seq));

      mismatches = 0;
      for (int lane = w.first; lane <= w.last && lane < 64; lane++) begin
        want = packet_byte(p.seq, w.offset + lane - w.first);
        if (data[8 * lane +: 8] !== want) mismatches++;
      end
      if (mismatches != 0)
        error($sformatf("stream %0d packet %0d: %0d bytes differ in the write to line %h", s, p.seq, mismatches, line));

      if (w.sop && p.timed) begin
        latency_count++;
        if (cycle - p.sop_cycle > latency_max) latency_max = int'(cycle - p.sop_cycle);
        if (cycle - p.sop_cycle > LATENCY_LIMIT)
          error($sformatf("stream %0d packet %0d: latency %0d cycles, limit %0d", s, p.seq, cycle - p.sop_cycle, LATENCY_LIMIT));
      end

      if (writes[s].size() == 0 && build_buffer[s] == p.buffers) begin
        for (int b = 0; b < p.buffers; b++) begin
          descriptor_of.delete(descriptor_key(p.queue, p.epoch, p.first_index + b));
        end
        void'(expected[s].pop_front());
        build_buffer[s] = 0;
      end
    endfunction

    // A packet to a queue whose fills are undefined may be dropped, cut short
    // or written anywhere. Its writes are taken as they come, from hw_sop to
    // hw_eop, while they name its queue, and one that wrote nothing was dropped.
    function bit unchecked_write(int s, int queue, bit sop, bit eop);
      while (1) begin
        while (expected[s].size() != 0 && expected[s][0].dropped && !expected[s][0].unchecked) void'(expected[s].pop_front());
        if (expected[s].size() == 0 || !expected[s][0].unchecked) return 0;
        if (queue == expected[s][0].queue % QUEUES && sop != unchecked_open[s]) begin
          unchecked_open[s] = !eop;
          if (eop) void'(expected[s].pop_front());
          return 1;
        end
        if (unchecked_open[s])
          error($sformatf("stream %0d: packet %0d to queue %0d ends without hw_eop", s, expected[s][0].seq, expected[s][0].queue));
        unchecked_open[s] = 0;
        void'(expected[s].pop_front());
      end
      return 0;
    endfunction

    // SETTLED STATE
    function bit stream_busy(int s);
      foreach (expected[s][i]) if (!expected[s][i].dropped) return 1;
      return 0;
    endfunction

    function bit stream_has(int q);
      foreach (expected[q / QUEUES][i]) if (expected[q / QUEUES][i].queue == q && !expected[q / QUEUES][i].dropped) return 1;
      return 0;
    endfunction

    function bit streams_idle();
      for (int s = 0; s < STREAMS; s++) begin
        if (!stream_idle(s)) return 0;
      end
      return 1;
    endfunction

    function bit stream_idle(int s);
      foreach (expected[s][i]) if (!expected[s][i].dropped) return 0;
      return 1;
    endfunction

    function int queues_short();
      int short_count;
      short_count = 0;
      for (int q = 0; q < ALL_QUEUES; q++) begin
        if (configured[q] && enabled[q] && !undefined[q] && fetch[q] != (credit_limit(q) < producer[q] ? credit_limit(q) : producer[q]))
          short_count++;
      end
      return short_count;
    endfunction

    function void check_settled(logic [SLICES*DROP_COUNT_BITS-1:0] drop_count, string where);
      int unsigned want;
      int shown;
      for (int s = 0; s < STREAMS; s++) begin
        if (unchecked_open[s]) error($sformatf("%s: stream %0d: the last packet to a queue with undefined fills has no hw_eop", where, s));
        unchecked_open[s] = 0;
        while (expected[s].size() != 0 && expected[s][0].dropped) void'(expected[s].pop_front());
        if (expected[s].size() != 0)
          error($sformatf("%s: stream %0d still owes %0d packets (first %0d to queue %0d)", where, s, expected[s].size(), expected[s][0].seq, expected[s][0].queue));
        if (drop_slack[s] == 0 && drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS] !== expected_drops[s][DROP_COUNT_BITS-1:0])
          error($sformatf("%s: stream %0d drop count %0d, expected %0d", where, s, drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS], expected_drops[s]));
        if (drop_slack[s] != 0 && ($isunknown(drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS]) ||
            drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS] < expected_drops[s] ||
            drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS] > expected_drops[s] + drop_slack[s]))
          error($sformatf("%s: stream %0d drop count %0d, expected %0d to %0d", where, s, drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS],
                          expected_drops[s], expected_drops[s] + drop_slack[s]));
      end
      if (outstanding.size() != 0) error($sformatf("%s: %0d completions outstanding", where, outstanding.size()));
      shown = 0;
      for (int q = 0; q < ALL_QUEUES; q++) begin
        if (!configured[q] || !enabled[q] || undefined[q]) continue;
        want = credit_limit(q) < producer[q] ? credit_limit(q) : producer[q];
        if (fetch[q] != want) begin
          shown++;
          if (shown <= 8)
            error($sformatf("%s: queue %0d fetched to index %0d, expected %0d (producer %0d, credit %0d)", where, q, fetch[q], want, producer[q], credit_limit(q)));
          else
            errors++;
        end
      end
    endfunction

    // The host posts more descriptors while traffic runs, well before a ring can
    // run dry, so no packet outcome depends on when a doorbell lands.
    function void replenish(int low, int high);
      int q;
      int unsigned target;
      int unsigned size;
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = low; k <= high; k++) begin
          q = s * QUEUES + k;
          if (!enabled[q] || host_epoch[q] != epoch[q]) continue;
          size = 1 << host_ring_code[q];
          if (host_producer[q] - consume[q] >= size / 2) continue;
          target = consume[q] + size - size / 4;
          if (target > fetch[q] + size) target = fetch[q] + size;
          if (target > host_producer[q]) post_doorbell(q, target);
        end
      end
    endfunction

    function int requests_for(int q);
      int total;
      total = 0;
      foreach (request_log[i]) if (request_log[i].queue == q) total++;
      return total;
    endfunction

  endclass

endpackage

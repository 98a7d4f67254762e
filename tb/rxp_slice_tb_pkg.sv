// Queue model, scoreboard and top model of the slice testbench.
package rxp_slice_tb_pkg;

  import rxp_pkg::*;

  localparam int D = DESC_PER_QUEUE;
  localparam int ORDER_FREE_CYCLES = 8;        // fill-port operation and packet closer than this may apply in either order
  localparam int TWO_WRITE_WINDOW = 16;        // a beat that ends two writes may pause the stream once within this many cycles
  localparam int RESTART_CYCLES = 16;          // from the fill or notice that ends a pause to pl_ready
  localparam int MAX_DROP_COUNT = (1 << DROP_COUNT_BITS) - 1;

  typedef enum int {
    ADDRESS_ALIGNED,                           // aligned to the buffer size
    ADDRESS_LINE,                              // aligned to a line
    ADDRESS_ODD,                               // any byte in a page
    ADDRESS_PAGE_END,                          // a few bytes before a 4 KB page boundary
    ADDRESS_CARRY,                             // just below a 4 GB boundary
    ADDRESS_OFFSET,                            // line aligned plus a fixed offset
    ADDRESS_PAIR                               // the fixed offset at even indices, 62 at odd ones
  } address_mode_t;

  // MIXING

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // A linear pattern repeats every 256 bytes, so the random runs use a hashed one.
  function automatic bit [7:0] payload_byte(bit [31:0] seed, bit linear, int index);
    bit [31:0] x;
    if (linear) begin
      return 8'(seed + 32'(index));
    end
    x = seed + 32'(index) * 32'h9E37_79B9;
    x = (x ^ (x >> 16)) * 32'h7FEB_352D;
    x = (x ^ (x >> 15)) * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // MACRO FAULTS

  // True when a comma list of macro names holds the given one.
  function automatic bit named(string names, string name);
    for (int start = 0; start + name.len() <= names.len(); start++) begin
      if (names.substr(start, start + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The bist_fail bits of the macros that +sram_fault makes faulty, alone or with a list of names.
  function automatic logic [2*D:0] faulty_macros();
    string names;
    logic [2*D:0] fail_bits;
    fail_bits = '0;
    if ($value$plusargs("sram_fault=%s", names)) begin
      fail_bits[0] = named(names, "fakeregfile_128x64");
      fail_bits[2*D:1] = {(2*D){named(names, "fakeram_256x64")}};
    end else if ($test$plusargs("sram_fault")) begin
      fail_bits = '1;
    end
    return fail_bits;
  endfunction

  // RANDOM SOURCE

  class slice_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int below(int count);
      bit [63:0] value;
      if (count <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[31:0] % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PACKETS AND WRITES

  typedef class slice_write;

  class slice_packet;
    int id;
    bit [QUEUE_BITS-1:0] queue;
    int length;
    bit [31:0] seed;
    bit linear;
    longint first_cycle;
    int window_beats;
    bit in_window;
    int buffers;
    int placed;
    bit blocked;
    bit finished;
    bit dropped;
    bit cut;
    bit [GEN_BITS-1:0] generation;             // of the queue when the first buffer was taken
    int write_ends [$];                        // packet byte that ends each write, in order
    slice_write open_write;                    // last write of a full buffer, flags not known yet

    function new(int id, int queue, int length, bit [31:0] seed, bit linear);
      this.id = id;
      this.queue = QUEUE_BITS'(queue);
      this.length = length;
      this.seed = seed;
      this.linear = linear;
      first_cycle = 0;
      window_beats = 0;
      in_window = 0;
      buffers = 0;
      placed = 0;
      blocked = 0;
      finished = 0;
      dropped = 0;
      cut = 0;
      generation = '0;
      open_write = null;
    endfunction

    function int beats();
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    // Writes whose last byte lies in the given beat, as far as the taken buffers tell.
    function int writes_ended(int beat);
      int count;
      count = 0;
      foreach (write_ends[index]) begin
        if (write_ends[index] / BEAT_BYTES == beat) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  class slice_write;
    slice_packet packet;
    bit [QUEUE_BITS-1:0] queue;
    bit [LINE_ADDR_BITS-1:0] line;
    bit [5:0] first;
    bit [5:0] last;
    bit sop;
    bit eop;
    bit error;
    int offset;                                // packet byte at lane first
    bit resolved;

    function string show();
      return $sformatf("queue %0d line %h first %0d last %0d sop %0d eop %0d error %0d (packet %0d byte %0d)",
                       queue, line, first, last, sop, eop, error, packet.id, offset);
    endfunction
  endclass

  // QUEUE STATE OF THE SLICE

  class slice_model;
    bit enabled [QUEUES];
    bit [GEN_BITS-1:0] generation [QUEUES];
    bit [SIZE_CODE_BITS-1:0] size_code [QUEUES];
    int head [QUEUES];
    slot_state_t state [QUEUES][4];
    bit [DESC_BITS-1:0] descriptor [QUEUES][4];
    int pending [QUEUES];                      // taken since the last report or configuration
    int allowance [QUEUES];                    // taken before a configuration, for a report already on its way
    longint unflushed [QUEUES][$];             // configurations that no qr_flush report has covered yet
    int optional_flushes [QUEUES];             // flush reports that may still come for close configurations
    int held_reports [QUEUES];                 // reports chosen before a configuration applied while the port was held
    longint last_operation [QUEUES];           // last fill or notice
    int drops;
    int ignored_fills;
    longint takes;                             // buffers taken since reset
    longint grace_until;                       // the stream may still be paused up to this cycle
    slice_packet packets [$];                  // accepted and not yet placed, in order
    slice_write expected [$];

    function new();
      reset();
    endfunction

    function void clear_queues();
      for (int queue = 0; queue < QUEUES; queue++) begin
        enabled[queue] = 0;
        generation[queue] = '0;
        size_code[queue] = '0;
        head[queue] = 0;
        for (int slot = 0; slot < 4; slot++) begin
          state[queue][slot] = SLOT_EMPTY;
          descriptor[queue][slot] = '0;
        end
        pending[queue] = 0;
        allowance[queue] = 0;
        unflushed[queue].delete();
        optional_flushes[queue] = 0;
        held_reports[queue] = 0;
        last_operation[queue] = -1000;
      end
      packets.delete();
      expected.delete();
      grace_until = 0;
    endfunction

    function void reset();
      clear_queues();
      drops = 0;
      ignored_fills = 0;
      takes = 0;
    endfunction

    function int drop_count();
      return drops > MAX_DROP_COUNT ? MAX_DROP_COUNT : drops;
    endfunction

    function bit idle();
      return packets.size() == 0 && expected.size() == 0;
    endfunction

    function bit blocked();
      return packets.size() > 0 && packets[0].blocked;
    endfunction

    // A packet offered and not yet taken would wait for its head slot.
    function bit would_block(int queue);
      return packets.size() == 0 && enabled[queue] && state[queue][head[queue]] == SLOT_AWAIT;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        total += pending[queue];
      end
      return total;
    endfunction

    function int unflushed_total();
      int total;
      total = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        total += unflushed[queue].size();
      end
      return total;
    endfunction

    function bit reports_owed();
      return pending_total() > 0 || unflushed_total() > 0;
    endfunction

    function void clear_allowance();
      for (int queue = 0; queue < QUEUES; queue++) begin
        allowance[queue] = 0;
        optional_flushes[queue] = 0;
        held_reports[queue] = 0;
      end
    endfunction

    function bit cache_full(int queue);
      for (int slot = 0; slot < D; slot++) begin
        if (state[queue][slot] != SLOT_CACHED) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // FILL PORT

    function void apply(int op, int queue, int slot, int gen, bit [63:0] data, longint cycle);
      if (op != 2) begin
        last_operation[queue] = cycle;
      end
      case (op)
        0: begin
          if (enabled[queue] && GEN_BITS'(gen) == generation[queue] && state[queue][slot] != SLOT_CACHED) begin
            descriptor[queue][slot] = data;
            state[queue][slot] = SLOT_CACHED;
          end else begin
            ignored_fills++;
          end
        end
        1: begin
          if (GEN_BITS'(gen) == generation[queue]) begin
            for (int k = 0; k < int'(data[2:0]); k++) begin
              if (state[queue][(slot + k) % D] == SLOT_AWAIT) begin
                state[queue][(slot + k) % D] = SLOT_EMPTY;
              end
            end
          end
        end
        2: begin
          generation[queue] = GEN_BITS'(gen);
          enabled[queue] = data[3];
          size_code[queue] = data[2:0];
          head[queue] = 0;
          allowance[queue] += pending[queue];
          pending[queue] = 0;
          unflushed[queue].push_back(cycle);
          for (int k = 0; k < 4; k++) begin
            state[queue][k] = data[3] ? SLOT_AWAIT : SLOT_EMPTY;
          end
        end
        default: ;
      endcase
      progress(cycle);
    endfunction

    // PACKETS

    // A fill or notice less than ORDER_FREE_CYCLES before the first beat may be applied after the
    // packet, which then pauses until the slice sees it.
    function void accept(slice_packet packet, longint cycle);
      longint operation;
      packet.first_cycle = cycle;
      operation = last_operation[packet.queue];
      if (cycle - operation < ORDER_FREE_CYCLES && grace_until < operation + RESTART_CYCLES) begin
        grace_until = operation + RESTART_CYCLES;
      end
      packets.push_back(packet);
      progress(cycle);
    endfunction

    function void progress(longint cycle);
      while (packets.size() > 0) begin
        advance(packets[0], cycle);
        if (!packets[0].finished) begin
          break;
        end
        void'(packets.pop_front());
      end
    endfunction

    function void release_block(slice_packet packet, longint cycle);
      if (packet.blocked) begin
        packet.blocked = 0;
        if (grace_until < cycle + RESTART_CYCLES) begin
          grace_until = cycle + RESTART_CYCLES;
        end
      end
    endfunction

    function void advance(slice_packet packet, longint cycle);
      int queue;
      int slot;
      queue = packet.queue;
      while (!packet.finished) begin
        slot = head[queue];
        if (packet.buffers == 0 && (!enabled[queue] || state[queue][slot] == SLOT_EMPTY)) begin
          release_block(packet, cycle);
          packet.dropped = 1;
          packet.finished = 1;
          drops++;
        end else if (state[queue][slot] == SLOT_AWAIT) begin
          packet.blocked = 1;
          return;
        end else if (state[queue][slot] == SLOT_EMPTY
                     || (packet.buffers > 0 && generation[queue] != packet.generation)) begin
          release_block(packet, cycle);
          packet.open_write.eop = 1;
          packet.open_write.error = 1;
          packet.open_write.resolved = 1;
          packet.open_write = null;
          packet.cut = 1;
          packet.finished = 1;
          drops++;
        end else begin
          take(packet, slot, cycle);
        end
      end
    endfunction

    function void take(slice_packet packet, int slot, longint cycle);
      int queue;
      int size;
      int stop;
      int position;
      int count;
      bit [63:0] address;
      bit [63:0] host;
      slice_write write;
      queue = packet.queue;
      size = 256 << size_code[queue];
      stop = packet.length < packet.placed + size ? packet.length : packet.placed + size;
      address = descriptor[queue][slot];
      if (packet.buffers == 0) begin
        packet.generation = generation[queue];
      end
      state[queue][slot] = SLOT_AWAIT;
      head[queue] = (slot + 1) % D;
      pending[queue]++;
      takes++;
      release_block(packet, cycle);

      if (packet.open_write != null) begin
        packet.open_write.resolved = 1;
        packet.open_write = null;
      end

      position = packet.placed;
      while (position < stop) begin
        host = address + 64'(position - packet.placed);
        count = 64 - int'(host[5:0]);
        if (count > stop - position) begin
          count = stop - position;
        end
        write = new;
        write.packet = packet;
        write.queue = packet.queue;
        write.line = host[63:6];
        write.first = host[5:0];
        write.last = 6'(int'(host[5:0]) + count - 1);
        write.sop = position == 0;
        write.eop = 0;
        write.error = 0;
        write.offset = position;
        write.resolved = 1;
        expected.push_back(write);
        packet.write_ends.push_back(position + count - 1);
        position += count;
      end

      packet.placed = stop;
      packet.buffers++;
      if (stop == packet.length) begin
        write.eop = 1;
        packet.finished = 1;
      end else begin
        write.resolved = 0;
        packet.open_write = write;
      end
    endfunction

    // CHECKS

    function string check_write(bit [QUEUE_BITS-1:0] queue, bit [LINE_ADDR_BITS-1:0] line,
                                bit [5:0] first, bit [5:0] last, bit sop, bit eop, bit error,
                                logic [LINE_BITS-1:0] data, output slice_write matched);
      slice_write write;
      bit [7:0] want;
      matched = null;
      if (expected.size() == 0) begin
        return "host write with none expected";
      end
      write = expected[0];
      if (write.queue != queue || write.line != line || write.first != first || write.last != last
          || write.sop != sop || write.eop != eop || write.error != error) begin
        return $sformatf("host write queue %0d line %h first %0d last %0d sop %0d eop %0d error %0d, expected %s",
                         queue, line, first, last, sop, eop, error, write.show());
      end
      if (!write.resolved) begin
        return $sformatf("host write left before its packet's next buffer was known: %s", write.show());
      end
      for (int lane = int'(first); lane <= int'(last); lane++) begin
        want = payload_byte(write.packet.seed, write.packet.linear, write.offset + lane - int'(first));
        if (data[8*lane +: 8] !== want) begin
          return $sformatf("host write data lane %0d is %h, expected %h: %s", lane, data[8*lane +: 8], want, write.show());
        end
      end
      void'(expected.pop_front());
      matched = write;
      return "";
    endfunction

    // A configuration is applied within ORDER_FREE_CYCLES of its transfer, so a report offered
    // in that time may or may not know of it.
    function string check_report(int queue, int count, bit flush, longint offered);
      int certain;
      int maybe;
      int extra;
      if (count > D) begin
        return $sformatf("report for queue %0d with count %0d, above %0d", queue, count, D);
      end

      // FLUSH REPORTS
      if (flush) begin
        certain = 0;
        maybe = 0;
        while (unflushed[queue].size() > 0 && unflushed[queue][0] < offered) begin
          if (unflushed[queue][0] + ORDER_FREE_CYCLES <= offered) begin
            certain++;
          end else begin
            maybe++;
          end
          void'(unflushed[queue].pop_front());
        end
        if (certain + maybe == 0 && held_reports[queue] > 0) begin
          held_reports[queue]--;
        end else if (certain + maybe == 0) begin
          if (optional_flushes[queue] == 0) begin
            return $sformatf("qr_flush report for queue %0d with no configuration applied since its last one", queue);
          end
          optional_flushes[queue]--;
        end else begin
          optional_flushes[queue] = certain > 0 ? maybe : maybe - 1;
        end
        if (count > pending[queue]) begin
          return $sformatf("qr_flush report for queue %0d with count %0d, but only %0d buffers were taken since its configuration",
                           queue, count, pending[queue]);
        end
        pending[queue] -= count;
        allowance[queue] = 0;
        return "";
      end

      // OTHER REPORTS
      if (count == 0) begin
        return $sformatf("report for queue %0d with count 0 and no qr_flush", queue);
      end
      if (unflushed[queue].size() > 0) begin
        if (offered - unflushed[queue][0] >= ORDER_FREE_CYCLES && held_reports[queue] > 0) begin
          held_reports[queue]--;
        end else if (offered - unflushed[queue][0] >= ORDER_FREE_CYCLES) begin
          return $sformatf("report for queue %0d without qr_flush, offered %0d cycles after a configuration was applied",
                           queue, offered - unflushed[queue][0]);
        end
        if (count > allowance[queue]) begin
          return $sformatf("report for queue %0d with count %0d, but only %0d buffers were taken before its configuration",
                           queue, count, allowance[queue]);
        end
        allowance[queue] -= count;
        return "";
      end
      if (count > pending[queue] + allowance[queue]) begin
        return $sformatf("report for queue %0d with count %0d, but only %0d buffers were taken since its last report",
                         queue, count, pending[queue] + allowance[queue]);
      end
      extra = count < allowance[queue] ? count : allowance[queue];
      allowance[queue] -= extra;
      pending[queue] -= count - extra;
      return "";
    endfunction
  endclass

  // TOP MODEL

  class fill_item;
    int op;
    int queue;
    int slot;
    int gen;
    bit [63:0] data;
    longint due;

    function new(int op, int queue, int slot, int gen, bit [63:0] data, longint due);
      this.op = op;
      this.queue = queue;
      this.slot = slot;
      this.gen = gen;
      this.data = data;
      this.due = due;
    endfunction
  endclass

  class slice_top;
    bit enabled [QUEUES];
    bit [GEN_BITS-1:0] generation [QUEUES];
    int ring_code [QUEUES];
    bit [SIZE_CODE_BITS-1:0] size_code [QUEUES];
    bit [INDEX_BITS-1:0] producer [QUEUES];
    bit [INDEX_BITS-1:0] fetch [QUEUES];
    bit [INDEX_BITS-1:0] credit [QUEUES];
    int next_slot [QUEUES];
    address_mode_t mode [QUEUES];
    int offset [QUEUES];
    bit [63:0] region [QUEUES];
    bit ignoring [QUEUES];                     // reports are ignored until the next qr_flush
    fill_item items [$];                       // fill port operations in delivery order
    int round_trip;
    int jitter;
    bit reverse;
    int delay;                                 // from a look or configuration to the fill port
    bit answer;
    int requests;
    int notices;
    slice_random random;

    function new(bit [63:0] seed);
      random = new(seed);
      round_trip = 256;
      jitter = 0;
      reverse = 0;
      delay = 4;
      answer = 1;
      requests = 0;
      notices = 0;
      reset();
    endfunction

    function void reset();
      for (int queue = 0; queue < QUEUES; queue++) begin
        enabled[queue] = 0;
        generation[queue] = '0;
        ring_code[queue] = 1;
        size_code[queue] = '0;
        producer[queue] = '0;
        fetch[queue] = '0;
        credit[queue] = '0;
        next_slot[queue] = 0;
        mode[queue] = ADDRESS_LINE;
        offset[queue] = 0;
        region[queue] = '0;
        ignoring[queue] = 0;
      end
      items.delete();
    endfunction

    function bit busy();
      return items.size() > 0;
    endfunction

    // Items leave in order of creation, which is the order of their due cycles.
    function void push(fill_item item);
      int index;
      index = items.size();
      while (index > 0 && items[index - 1].due > item.due) begin
        index--;
      end
      items.insert(index, item);
    endfunction

    function bit [63:0] address(int queue, bit [INDEX_BITS-1:0] index);
      bit [63:0] hash;
      bit [63:0] page;
      int size;
      hash = mix64(region[queue] ^ {generation[queue], 32'h0, index});
      size = 256 << size_code[queue];
      page = {2'b00, hash[61:12], 12'h000};
      case (mode[queue])
        ADDRESS_ALIGNED: return page & ~64'(size - 1);
        ADDRESS_LINE: return page | {52'h0, hash[5:0], 6'h00};
        ADDRESS_ODD: return page | {52'h0, hash[11:0]};
        ADDRESS_PAGE_END: return page + 64'd4096 - 64'(1 + hash[11:0] % 12'(size < 4096 ? size - 1 : 4095));
        ADDRESS_CARRY: return {2'b00, hash[61:32], 32'hFFFF_FF00} | {56'h0, hash[7:0]};
        ADDRESS_PAIR: return page | {52'h0, hash[5:0], 6'h00} | 64'(index[0] ? 62 : offset[queue]);
        default: return page | {52'h0, hash[5:0], 6'h00} | 64'(offset[queue]);
      endcase
    endfunction

    function void configure(int queue, longint cycle);
      fill_item item;
      item = new(2, queue, 0, generation[queue], {60'h0, enabled[queue], size_code[queue]}, cycle + delay);
      push(item);
      ignoring[queue] = 1;
    endfunction

    // CONFIGURATION PACKETS

    function void ring(int queue, int ring_code, int size_code, address_mode_t mode, int offset, longint cycle);
      this.ring_code[queue] = ring_code;
      this.size_code[queue] = SIZE_CODE_BITS'(size_code);
      this.mode[queue] = mode;
      this.offset[queue] = offset;
      region[queue] = random.next();
      producer[queue] = '0;
      fetch[queue] = '0;
      credit[queue] = '0;
      next_slot[queue] = 0;
      enabled[queue] = 0;
      generation[queue]++;
      configure(queue, cycle);
    endfunction

    function void enable(int queue, bit value, longint cycle);
      if (value && !enabled[queue]) begin
        credit[queue] = fetch[queue] + INDEX_BITS'(D);
        enabled[queue] = 1;
        configure(queue, cycle);
        look(queue, cycle);
      end else if (!value && enabled[queue]) begin
        enabled[queue] = 0;
        generation[queue]++;
        configure(queue, cycle);
      end
    endfunction

    function void doorbell(int queue, int value, longint cycle);
      producer[queue] = INDEX_BITS'(value);
      look(queue, cycle);
    endfunction

    function void report(int queue, int count, bit flush, longint cycle);
      if (ignoring[queue] && !flush) begin
        return;
      end
      ignoring[queue] = 0;
      credit[queue] += INDEX_BITS'(count);
      if (answer) begin
        look(queue, cycle);
      end
    endfunction

    // SCHEDULING

    function void look(int queue, longint cycle);
      bit [INDEX_BITS-1:0] ahead;
      bit [INDEX_BITS-1:0] room;
      bit [INDEX_BITS-1:0] size;
      bit [INDEX_BITS-1:0] to_end;
      int count;
      fill_item item;
      longint due;
      if (!enabled[queue]) begin
        return;
      end
      size = INDEX_BITS'(1 << ring_code[queue]);
      forever begin
        ahead = producer[queue] - fetch[queue];
        room = credit[queue] - fetch[queue];
        if (ahead != 0 && room != 0 && !ahead[INDEX_BITS-1] && !room[INDEX_BITS-1]) begin
          to_end = size - (fetch[queue] & (size - 1));
          count = D;
          if (int'(ahead) < count) count = int'(ahead);
          if (int'(room) < count) count = int'(room);
          if (int'(to_end) < count) count = int'(to_end);
          due = cycle + round_trip + (jitter > 0 ? random.below(jitter + 1) : 0);
          for (int k = 0; k < count; k++) begin
            int index;
            index = reverse ? count - 1 - k : k;
            item = new(0, queue, (next_slot[queue] + index) % D, generation[queue],
                       address(queue, fetch[queue] + INDEX_BITS'(index)), due);
            push(item);
          end
          requests++;
          fetch[queue] += INDEX_BITS'(count);
          next_slot[queue] = (next_slot[queue] + count) % D;

          // A request that leaves fetch below credit is followed by another look, so slots
          // past the producer get their ring-empty notice without waiting for a report.
          room = credit[queue] - fetch[queue];
          if (room == 0 || room[INDEX_BITS-1]) begin
            return;
          end
        end else if (ahead == 0 && room != 0 && !room[INDEX_BITS-1]) begin
          item = new(1, queue, next_slot[queue], generation[queue], 64'(room), cycle + delay);
          push(item);
          notices++;
          return;
        end else begin
          return;
        end
      end
    endfunction
  endclass

endpackage

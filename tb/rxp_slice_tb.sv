// Self-checking testbench of one slice, which plays the top toward it.
module rxp_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxp_pkg::*;
  import rxp_slice_tb_pkg::*;

  // LIMITS
  localparam int SWEEP_LIMIT = 5000;           // cycles from a reset or BIST to the readys
  localparam int BIST_LIMIT = 200000;
  localparam int BIST_START_LIMIT = 8;         // cycles from bist_run to bist_busy
  localparam int RESET_SETTLE = 2;             // cycles from the release of rst_n to bist_busy
  localparam int PROGRESS_LIMIT = 5000;        // cycles without a transfer while work is left
  localparam int FILL_WAIT_LIMIT = 4;
  localparam int REPORT_LIMIT = 2000;
  localparam int REPORT_OFFER_LIMIT = 10;      // from a take's beat to its report in a quiet slice
  localparam int ERROR_LIMIT = 1000;
  localparam int VECTOR_DEPTH = 32768;
  localparam int REPORT_GROUP = 64;            // first queue of a report search group
  localparam int GROUP_QUEUES = 32;
  localparam int DRAIN_LIMIT = 2 * GROUP_QUEUES + 16;  // reports keep pace with one take every second cycle

  // SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real clock_ns = 1.0;
  longint cycle_limit = 400000;
  int workload_cycles = 20000;
  int minsize_cycles = 10000;
  bit trace = 1'b0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pl_valid = 1'b0;
  logic pl_ready;
  logic [BEAT_BITS-1:0] pl_data = '0;
  logic pl_sop = 1'b0;
  logic pl_eop = 1'b0;
  logic [QUEUE_BITS-1:0] pl_queue = '0;
  logic [LEN_BITS-1:0] pl_len = '0;
  logic hw_valid;
  logic hw_ready = 1'b0;
  logic [LINE_BITS-1:0] hw_data;
  logic [LINE_ADDR_BITS-1:0] hw_addr;
  logic [5:0] hw_first;
  logic [5:0] hw_last;
  logic [QUEUE_BITS-1:0] hw_queue;
  logic hw_sop;
  logic hw_eop;
  logic hw_error;
  logic fl_valid = 1'b0;
  logic fl_ready;
  fill_op_t fl_op = FILL_DESC;
  logic [QUEUE_BITS-1:0] fl_queue = '0;
  logic [SLOT_BITS-1:0] fl_slot = '0;
  logic [GEN_BITS-1:0] fl_gen = '0;
  logic [DESC_BITS-1:0] fl_data = '0;
  logic qr_valid;
  logic qr_ready = 1'b0;
  logic [QUEUE_BITS-1:0] qr_queue;
  logic [COUNT_BITS-1:0] qr_count;
  logic qr_flush;
  logic bist_run = 1'b0;
  logic bist_busy;
  logic bist_done;
  logic [2*DESC_PER_QUEUE:0] bist_fail;
  logic [DROP_COUNT_BITS-1:0] st_drop_count;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rxp_slice dut (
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
    .hw_ready      (hw_ready),
    .hw_data       (hw_data),
    .hw_addr       (hw_addr),
    .hw_first      (hw_first),
    .hw_last       (hw_last),
    .hw_queue      (hw_queue),
    .hw_sop        (hw_sop),
    .hw_eop        (hw_eop),
    .hw_error      (hw_error),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_op         (fl_op),
    .fl_queue      (fl_queue),
    .fl_slot       (fl_slot),
    .fl_gen        (fl_gen),
    .fl_data       (fl_data),
    .qr_valid      (qr_valid),
    .qr_ready      (qr_ready),
    .qr_queue      (qr_queue),
    .qr_count      (qr_count),
    .qr_flush      (qr_flush),
    .bist_run      (bist_run),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .st_drop_count (st_drop_count),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  slice_random random = new(64'd1);
  slice_model model = new();
  slice_top top = new(64'd2);

  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit reset_level = 1'b0;
  bit bist_level = 1'b0;
  bit test_mode_level = 1'b0;
  bit scan_en_level = 1'b0;
  bit shifting = 1'b0;
  bit judging = 1'b0;                          // outputs are checked from the first reset on
  int reset_edges = 0;
  longint release_cycle = 0;
  bit sweeping = 1'b1;
  bit sweep_reported = 1'b0;
  longint sweep_start = 0;
  longint bist_rise_cycle = -1000;
  bit bist_level_seen = 1'b0;
  bit bist_busy_seen = 1'b0;
  bit bist_running = 1'b0;                     // a BIST started by a rising edge of bist_run has not ended
  int done_wanted = 0;                         // level that bist_done must have, or -1
  bit done_reported = 1'b0;
  longint last_progress = 0;

  // payload driver
  slice_packet pl_items [$];
  slice_packet pl_current = null;
  int pl_beat = 0;
  bit pl_taken = 1'b0;
  longint two_write_cycle = -1000;             // last beat that ended two host writes
  longint two_write_beats[$];                  // beats that ended two writes, each good for one pause cycle
  int two_write_pauses = 0;
  int pl_gap_percent = 0;
  int packet_id = 0;
  longint beats_taken = 0;
  longint packets_sent = 0;
  bit stall_reported = 1'b0;

  // fill port driver
  fill_item fl_current = null;
  bit fl_taken = 1'b0;
  int fl_wait = 0;
  int fl_wait_most = 0;
  longint fills_taken = 0;

  // host write and report side
  int hw_percent = 100;
  bit hw_hold_low = 1'b0;
  bit hw_held_up = 1'b0;                       // a write was refused and the output has not emptied since
  int qr_percent = 100;
  bit qr_hold_low = 1'b0;
  longint writes_seen = 0;
  longint reports_seen = 0;
  bit hw_waiting = 1'b0;
  logic [LINE_BITS-1:0] hw_held_data = '0;
  logic [LINE_ADDR_BITS-1:0] hw_held_addr = '0;
  logic [23:0] hw_held_fields = '0;
  bit qr_waiting = 1'b0;
  logic [QUEUE_BITS+COUNT_BITS:0] qr_held = '0;
  longint qr_offered = 0;
  int last_drop_count = 0;

  // report log of the reconfig run
  typedef struct {
    int queue;
    int count;
    bit flush;
    longint offered;
  } report_entry;
  report_entry report_log [$];
  bit log_reports = 1'b0;
  longint config_cycle [QUEUES];
  longint last_config_cycle = -1000;

  // measurements
  bit measure_latency = 1'b0;
  int latency_most = 0;
  int latency_count = 0;
  bit measure_reports = 1'b0;
  bit report_timing = 1'b0;                    // a take waits for its report
  int report_queue = 0;
  longint report_take_cycle = 0;
  longint report_takes = 0;
  int report_most = 0;
  int report_count = 0;
  longint window_start = 0;
  longint window_end = 0;
  slice_packet window_packets [$];
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  bit peak_armed = 1'b0;
  bit peak_active = 1'b0;
  longint peak_beats = 0;
  longint peak_total = 0;
  real peak_start_ns = 0.0;
  real peak_end_ns = 0.0;

  // vectors
  bit vectors_on = 1'b0;
  logic [127:0] vector_ops [VECTOR_DEPTH];
  logic [127:0] vector_writes [VECTOR_DEPTH];
  int vector_write_count = 0;
  int vector_write_index = 0;
  int vector_drop_count = -1;

  // REPORTING

  function automatic real now_ns();
    return $realtime;
  endfunction

  // The closing lines are printed once, because Verilator runs on to the next time control after $finish.
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("NOTE %0d packets, %0d beats, %0d host writes, %0d reports, %0d fill port operations, %0d drops",
             packets_sent, beats_taken, writes_seen, reports_seen, fills_taken, model.drops);
    $display("NOTE %0d descriptor requests and %0d ring-empty notices from the top model, %0d fills dropped by the model",
             top.requests, top.notices, model.ignored_fills);
    $display("NOTE longest fill port wait %0d cycles", fl_wait_most);
    $display("NOTE %0d pause cycles right after beats that ended two writes", two_write_pauses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns, cycle %0d: %s", now_ns(), cycle, message);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // DRIVERS

  function automatic void present_beat();
    bit [63:0] junk;
    int index;
    pl_valid = 1'b1;
    pl_sop = pl_beat == 0;
    pl_eop = pl_beat == pl_current.beats() - 1;
    junk = random.next();
    pl_queue = pl_sop ? pl_current.queue : junk[QUEUE_BITS-1:0];
    pl_len = pl_sop ? LEN_BITS'(pl_current.length) : junk[40 +: LEN_BITS];
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      index = pl_beat * BEAT_BYTES + lane;
      if (lane % 8 == 0) begin
        junk = random.next();
      end
      pl_data[8*lane +: 8] = index < pl_current.length
                             ? payload_byte(pl_current.seed, pl_current.linear, index)
                             : junk[8*(lane % 8) +: 8];
    end
  endfunction

  function automatic void drive();
    rst_n = reset_level;
    bist_run = bist_level;
    test_mode = test_mode_level;
    scan_en = scan_en_level;
    scan_in = shifting ? random.next() : '0;

    if (!pl_valid || pl_taken) begin
      pl_taken = 1'b0;
      if (pl_current == null && pl_items.size() > 0) begin
        pl_current = pl_items.pop_front();
        pl_beat = 0;
      end
      if (pl_current != null && !(pl_gap_percent > 0 && random.chance(pl_gap_percent))) begin
        present_beat();
      end else begin
        pl_valid = 1'b0;
      end
    end

    if (!fl_valid || fl_taken) begin
      fl_taken = 1'b0;
      fl_wait = 0;
      if (top.items.size() > 0 && top.items[0].due <= cycle) begin
        fl_current = top.items.pop_front();
        fl_valid = 1'b1;
        fl_op = fill_op_t'(fl_current.op);
        fl_queue = QUEUE_BITS'(fl_current.queue);
        fl_slot = SLOT_BITS'(fl_current.slot);
        fl_gen = GEN_BITS'(fl_current.gen);
        fl_data = fl_current.data;
      end else begin
        fl_current = null;
        fl_valid = 1'b0;
      end
    end

    hw_ready = !hw_hold_low && (hw_percent >= 100 || random.chance(hw_percent));
    qr_ready = !qr_hold_low && (qr_percent >= 100 || random.chance(qr_percent));
  endfunction

  function automatic void clear_drivers();
    pl_items.delete();
    pl_current = null;
    pl_taken = 1'b1;
    fl_current = null;
    fl_taken = 1'b1;
  endfunction

  // MONITOR

  function automatic void check_quiet(string where);
    if (pl_ready !== 1'b0 || fl_ready !== 1'b0 || hw_valid !== 1'b0 || qr_valid !== 1'b0) begin
      fail($sformatf("pl_ready %b fl_ready %b hw_valid %b qr_valid %b %s", pl_ready, fl_ready, hw_valid, qr_valid, where));
    end
  endfunction

  function automatic bit stall_allowed();
    bit first_beat;
    longint operation;
    first_beat = pl_current != null && pl_beat == 0;
    operation = pl_current != null ? model.last_operation[pl_current.queue] : -1000;

    // RESET, SWEEP AND BIST
    if (sweeping || bist_busy === 1'b1 || cycle - bist_rise_cycle <= BIST_START_LIMIT) begin
      return 1'b1;
    end

    // HOST WRITES HELD UP
    if (hw_held_up) begin
      return 1'b1;
    end

    // NEEDED SLOT AWAIT
    if (model.blocked()
        || (first_beat && model.would_block(pl_current.queue))
        || (first_beat && cycle - operation < ORDER_FREE_CYCLES)
        || cycle <= model.grace_until) begin
      return 1'b1;
    end

    // ONE CYCLE FOR EACH BEAT THAT ENDED TWO WRITES
    while (two_write_beats.size() > 0 && cycle - two_write_beats[0] > TWO_WRITE_WINDOW) begin
      void'(two_write_beats.pop_front());
    end
    if (two_write_beats.size() > 0) begin
      void'(two_write_beats.pop_front());
      two_write_pauses++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void sample_fill();
    if (fl_valid && fl_ready === 1'b1) begin
      if (trace) begin
        $display("TRACE %0d fill op %0d queue %0d slot %0d gen %0d data %h", cycle, fl_current.op, fl_current.queue,
                 fl_current.slot, fl_current.gen, fl_current.data);
      end
      model.apply(fl_current.op, fl_current.queue, fl_current.slot, fl_current.gen, fl_current.data, cycle);
      if (fl_current.op == 2) begin
        config_cycle[fl_current.queue] = cycle;
        last_config_cycle = cycle;
        // The port and its spare register may hold reports of the queue chosen
        // before this configuration, a qr_flush report of an earlier one among them.
        if (qr_waiting) begin
          model.held_reports[fl_current.queue] = 2;
        end
      end
      fl_taken = 1'b1;
      fills_taken++;
      last_progress = cycle;
    end else if (fl_valid && (sweeping || bist_busy === 1'b1 || cycle - bist_rise_cycle <= BIST_START_LIMIT)) begin
      fl_wait = 0;
    end else if (fl_valid) begin
      fl_wait++;
      if (fl_wait > fl_wait_most) begin
        fl_wait_most = fl_wait;
      end
      if (fl_wait == FILL_WAIT_LIMIT + 1) begin
        fail($sformatf("fill port operation %0d for queue %0d waited more than %0d cycles",
                       fl_current.op, fl_current.queue, FILL_WAIT_LIMIT));
      end
    end
  endfunction

  // REPORT TIMING
  // The report bound holds only in a quiet slice: no count or report pending at the take, no
  // other take, no configuration applied and qr_ready high until the report is offered.
  function automatic bit report_quiet();
    return measure_reports && !report_timing && qr_valid !== 1'b1 && qr_ready && model.packets.size() == 0
           && !model.reports_owed() && cycle - last_config_cycle >= ORDER_FREE_CYCLES;
  endfunction

  function automatic void time_take(slice_packet packet, bit quiet, longint takes_before);
    if (!quiet || model.takes != takes_before + 1 || packet.buffers != 1) begin
      return;
    end
    report_timing = 1'b1;
    report_queue = packet.queue;
    report_take_cycle = cycle;
    report_takes = model.takes;
  endfunction

  function automatic void time_report();
    int elapsed;
    elapsed = int'(cycle - report_take_cycle);
    report_timing = 1'b0;
    if (int'(qr_queue) != report_queue) begin
      fail($sformatf("report of queue %0d offered %0d cycles after a take of queue %0d, with no other count pending",
                     qr_queue, elapsed, report_queue));
      return;
    end
    if (elapsed > report_most) begin
      report_most = elapsed;
    end
    report_count++;
  endfunction

  function automatic void watch_report_time();
    if (!report_timing) begin
      return;
    end
    if (model.takes != report_takes || !qr_ready || last_config_cycle > report_take_cycle) begin
      report_timing = 1'b0;
    end else if (cycle - report_take_cycle >= REPORT_OFFER_LIMIT) begin
      report_timing = 1'b0;
      fail($sformatf("report of queue %0d not offered within %0d cycles of the beat that made its take (cycle %0d)",
                     report_queue, REPORT_OFFER_LIMIT, report_take_cycle));
    end
  endfunction

  function automatic void sample_payload();
    bit quiet;
    longint takes_before;
    if (pl_valid && pl_ready === 1'b1) begin
      if (pl_beat == 0) begin
        if (trace) begin
          $display("TRACE %0d packet %0d queue %0d length %0d", cycle, pl_current.id, pl_current.queue, pl_current.length);
        end
        quiet = report_quiet();
        takes_before = model.takes;
        model.accept(pl_current, cycle);
        time_take(pl_current, quiet, takes_before);
      end
      if (cycle >= window_start && cycle < window_end) begin
        pl_current.window_beats++;
        if (!pl_current.in_window) begin
          pl_current.in_window = 1'b1;
          window_packets.push_back(pl_current);
        end
      end
      if (peak_armed && !peak_active && pl_beat == 0) begin
        peak_active = 1'b1;
        peak_start_ns = now_ns() + clock_ns / 4.0;
      end
      if (peak_active) begin
        peak_beats++;
        if (peak_beats == peak_total) begin
          peak_active = 1'b0;
          peak_armed = 1'b0;
          peak_end_ns = now_ns() + clock_ns / 4.0;
        end
      end
      if (pl_current.writes_ended(pl_beat) >= 2) begin
        two_write_cycle = cycle;
        two_write_beats.push_back(cycle);
      end
      beats_taken++;
      pl_beat++;
      if (pl_beat == pl_current.beats()) begin
        pl_current = null;
        packets_sent++;
      end
      pl_taken = 1'b1;
      stall_reported = 1'b0;
      last_progress = cycle;
    end else if (pl_valid && pl_ready === 1'b0) begin
      if (peak_active) begin
        fail("payload paused inside the peak window");
      end
      if (!stall_reported && !stall_allowed()) begin
        stall_reported = 1'b1;
        fail($sformatf("pl_ready low with no slot awaited, no write held up, no sweep and no two-write beat (beat %0d of a packet to queue %0d, head slot %0d %s, last two-write beat %0d cycles ago)",
                       pl_beat, pl_current.queue, model.head[pl_current.queue],
                       model.state[pl_current.queue][model.head[pl_current.queue]].name(), cycle - two_write_cycle));
      end
    end else if (peak_active) begin
      fail("payload idle inside the peak window");
    end
  endfunction

  function automatic void check_vector_write(slice_write write);
    logic [127:0] entry;
    if (vector_write_index >= vector_write_count) begin
      fail("more host writes than the vectors hold");
      return;
    end
    entry = vector_writes[vector_write_index + 1];
    if (entry[127:119] !== hw_queue || entry[118:61] !== hw_addr || entry[60:55] !== hw_first
        || entry[54:49] !== hw_last || entry[48] !== hw_sop || entry[47] !== hw_eop
        || entry[46] !== hw_error || int'(entry[45:32]) != write.offset || entry[31:0] !== write.packet.seed) begin
      fail($sformatf("host write %0d differs from the vectors: queue %0d line %h first %0d last %0d sop %b eop %b error %b offset %0d seed %h",
                     vector_write_index, entry[127:119], entry[118:61], entry[60:55], entry[54:49],
                     entry[48], entry[47], entry[46], entry[45:32], entry[31:0]));
    end
    vector_write_index++;
  endfunction

  function automatic void sample_write();
    string message;
    slice_write write;
    if (hw_valid === 1'b1 && $isunknown({hw_addr, hw_first, hw_last, hw_queue, hw_sop, hw_eop, hw_error})) begin
      fail("host write with unknown fields");
    end
    if (hw_waiting && (hw_valid !== 1'b1 || hw_addr !== hw_held_addr
                       || {hw_first, hw_last, hw_queue, hw_sop, hw_eop, hw_error} !== hw_held_fields)) begin
      fail("host write changed or withdrawn before its transfer");
    end
    if (hw_waiting && hw_valid === 1'b1) begin
      for (int lane = int'(hw_first); lane <= int'(hw_last); lane++) begin
        if (hw_data[8*lane +: 8] !== hw_held_data[8*lane +: 8]) begin
          fail("host write data changed before its transfer");
          break;
        end
      end
    end
    if (hw_valid === 1'b1 && hw_ready) begin
      if (trace) begin
        $display("TRACE %0d write queue %0d line %h first %0d last %0d sop %b eop %b error %b", cycle, hw_queue, hw_addr,
                 hw_first, hw_last, hw_sop, hw_eop, hw_error);
      end
      message = model.check_write(hw_queue, hw_addr, hw_first, hw_last, hw_sop, hw_eop, hw_error, hw_data, write);
      if (message != "") begin
        fail(message);
        if (model.expected.size() > 0) begin
          void'(model.expected.pop_front());
        end
      end else begin
        if (write.sop && measure_latency) begin
          if (int'(cycle - write.packet.first_cycle) > latency_most) begin
            latency_most = int'(cycle - write.packet.first_cycle);
          end
          latency_count++;
        end
        if (vectors_on) begin
          check_vector_write(write);
        end
      end
      writes_seen++;
      last_progress = cycle;
    end else if (hw_valid === 1'b1 && model.expected.size() == 0) begin
      fail("host write offered with none expected");
    end
    hw_waiting = hw_valid === 1'b1 && !hw_ready;
    if (hw_waiting) begin
      hw_held_up = 1'b1;
    end else if (hw_valid !== 1'b1) begin
      hw_held_up = 1'b0;
    end
    hw_held_addr = hw_addr;
    hw_held_fields = {hw_first, hw_last, hw_queue, hw_sop, hw_eop, hw_error};
    hw_held_data = hw_data;
  endfunction

  function automatic void sample_report();
    string message;
    if (qr_valid === 1'b1 && $isunknown({qr_queue, qr_count, qr_flush})) begin
      fail("report with unknown fields");
    end
    if (qr_waiting && (qr_valid !== 1'b1 || {qr_queue, qr_count, qr_flush} !== qr_held)) begin
      fail("report changed or withdrawn before its transfer");
    end
    if (qr_valid === 1'b1 && !qr_waiting) begin
      qr_offered = cycle;
      if (report_timing) begin
        time_report();
      end
    end
    if (qr_valid === 1'b1 && qr_ready) begin
      if (trace) begin
        $display("TRACE %0d report queue %0d count %0d flush %b", cycle, qr_queue, qr_count, qr_flush);
      end
      message = model.check_report(qr_queue, qr_count, qr_flush, qr_offered);
      if (message != "") begin
        fail(message);
      end
      top.report(qr_queue, qr_count, qr_flush, cycle);
      if (log_reports) begin
        report_log.push_back('{int'(qr_queue), int'(qr_count), qr_flush, qr_offered});
      end
      reports_seen++;
    end
    qr_waiting = qr_valid === 1'b1 && !qr_ready;
    qr_held = {qr_queue, qr_count, qr_flush};
  endfunction

  function automatic void sample();
    cycle++;
    if (cycle == window_start) begin
      window_start_ns = now_ns() + clock_ns / 4.0;
    end
    if (cycle == window_end) begin
      window_end_ns = now_ns() + clock_ns / 4.0;
    end

    // A level of bist_run held through rst_n is no edge.
    if (bist_level != bist_level_seen) begin
      bist_level_seen = bist_level;
      if (bist_level && reset_level) begin
        bist_rise_cycle = cycle;
        bist_running = 1'b1;
        done_wanted = -1;
        done_reported = 1'b0;
      end
    end

    if (!reset_level) begin
      reset_edges++;
      sweep_start = cycle;
      last_progress = cycle;
      bist_running = 1'b0;
      bist_busy_seen = 1'b0;
      if (done_wanted != 1) begin
        done_wanted = 0;
      end else begin
        done_wanted = -1;
      end
      if (reset_edges >= 2) begin
        check_quiet("in reset");
      end
      return;
    end
    if (reset_edges > 0) begin
      release_cycle = cycle;
      sweep_reported = 1'b0;
    end
    reset_edges = 0;

    if (!judging || test_mode_level) begin
      last_progress = cycle;
      return;
    end

    if ($isunknown({pl_ready, fl_ready, hw_valid, qr_valid, bist_busy, bist_done, bist_fail, st_drop_count})) begin
      fail($sformatf("unknown control output: pl_ready %b fl_ready %b hw_valid %b qr_valid %b bist_busy %b bist_done %b bist_fail %b st_drop_count %h",
                     pl_ready, fl_ready, hw_valid, qr_valid, bist_busy, bist_done, bist_fail, st_drop_count));
    end

    // SWEEP AND BIST
    if (bist_busy === 1'b1) begin
      if (!sweeping) begin
        sweep_reported = 1'b0;
      end
      sweeping = 1'b1;
      sweep_start = cycle;
      hw_waiting = 1'b0;
      qr_waiting = 1'b0;
      check_quiet("while bist_busy is high");
    end else if (sweeping) begin
      if (pl_ready === 1'b1 || fl_ready === 1'b1) begin
        sweeping = 1'b0;
      end else begin
        check_quiet("in the clearing sweep");
        if (cycle - release_cycle >= RESET_SETTLE && !sweep_reported) begin
          sweep_reported = 1'b1;
          fail("readys low after reset or BIST with bist_busy low");
        end
        if (cycle - sweep_start > SWEEP_LIMIT) begin
          fatal($sformatf("readys still low %0d cycles after reset or BIST", SWEEP_LIMIT));
        end
      end
    end

    // BIST_DONE
    if (bist_busy_seen && bist_busy === 1'b0 && bist_running) begin
      bist_running = 1'b0;
      done_wanted = bist_level ? 1 : 0;
      done_reported = 1'b0;
    end
    bist_busy_seen = bist_busy === 1'b1;
    if (done_wanted >= 0 && !bist_running && bist_done !== 1'(done_wanted) && !done_reported) begin
      done_reported = 1'b1;
      fail($sformatf("bist_done %b, expected %0d (%s)", bist_done, done_wanted,
                     done_wanted == 1 ? "BIST ran to its end since bist_run rose" : "no BIST ran to its end since bist_run rose"));
    end

    // TRANSFERS
    sample_fill();
    sample_payload();
    sample_write();
    sample_report();
    watch_report_time();

    // DROP COUNT
    if (int'(st_drop_count) < last_drop_count) begin
      fail($sformatf("st_drop_count fell from %0d to %0d", last_drop_count, st_drop_count));
    end
    if (int'(st_drop_count) > model.drops + model.packets.size()) begin
      fail($sformatf("st_drop_count %0d is ahead of the %0d drops that the packets so far allow",
                     st_drop_count, model.drops + model.packets.size()));
    end
    last_drop_count = int'(st_drop_count);

    // WATCHDOG
    if (model.idle() && !top.busy() && pl_current == null && pl_items.size() == 0) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > PROGRESS_LIMIT && !sweeping) begin
      fatal($sformatf("no transfer for %0d cycles with work left (%0d packets waiting, %0d writes expected)",
                      PROGRESS_LIMIT, model.packets.size(), model.expected.size()));
    end
    if (cycle > cycle_limit) begin
      fatal($sformatf("run longer than %0d cycles", cycle_limit));
    end
  endfunction

  // CLOCK AND CYCLE LOOP

  initial begin : clock
    forever begin
      #(clock_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      drive();
      #(clock_ns / 4.0);
      sample();
    end
  end

  // SEQUENCE HELPERS

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_slice(int length);
    reset_level = 1'b0;
    sweeping = 1'b1;
    clear_drivers();
    model.reset();
    top.reset();
    last_drop_count = 0;
    hw_waiting = 1'b0;
    hw_held_up = 1'b0;
    qr_waiting = 1'b0;
    two_write_cycle = -1000;
    two_write_beats.delete();
    cycles(length);
    reset_level = 1'b1;
    judging = 1'b1;
  endtask

  task automatic wait_ready();
    while (sweeping) begin
      @(posedge clk);
    end
  endtask

  function automatic slice_packet make_packet(int queue, int length, bit linear);
    slice_packet packet;
    bit [63:0] value;
    value = random.next();
    packet = new(packet_id, queue, length, value[31:0], linear);
    packet_id++;
    return packet;
  endfunction

  function automatic void send(int queue, int length);
    pl_items.push_back(make_packet(queue, length, 1'b0));
  endfunction

  function automatic void open_queue(int queue, int ring_code, int size_code, address_mode_t mode, int producer, int offset);
    top.ring(queue, ring_code, size_code, mode, offset, cycle);
    top.doorbell(queue, producer, cycle);
    top.enable(queue, 1'b1, cycle);
  endfunction

  function automatic void inject(int op, int queue, int slot, int gen, bit [63:0] data);
    fill_item item;
    item = new(op, queue, slot, gen, data, cycle);
    top.push(item);
  endfunction

  function automatic address_mode_t any_mode(bit line_aligned);
    return address_mode_t'(random.below(line_aligned ? 2 : 5));
  endfunction

  task automatic wait_fills();
    while (top.busy() || (fl_valid && !fl_taken)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sent();
    while (pl_items.size() > 0 || pl_current != null) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    wait_sent();
    while (!model.idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reported();
    longint start;
    start = cycle;
    while (model.reports_owed() && cycle - start < REPORT_LIMIT) begin
      @(posedge clk);
    end
    if (model.reports_owed()) begin
      fail($sformatf("buffers or configurations still unreported after %0d cycles", REPORT_LIMIT));
    end
  endtask

  task automatic checkpoint(string where);
    longint start;
    wait_idle();
    start = cycle;
    while (model.reports_owed() && !qr_hold_low && cycle - start < REPORT_LIMIT) begin
      @(posedge clk);
    end
    if (model.pending_total() > 0 && !qr_hold_low) begin
      fail($sformatf("%0d taken buffers never reported after %0d cycles (%s)", model.pending_total(), REPORT_LIMIT, where));
    end
    if (model.unflushed_total() > 0 && !qr_hold_low) begin
      fail($sformatf("%0d applied configurations without a qr_flush report after %0d cycles (%s)",
                     model.unflushed_total(), REPORT_LIMIT, where));
    end
    cycles(16);
    if (st_drop_count !== DROP_COUNT_BITS'(model.drop_count())) begin
      fail($sformatf("st_drop_count %0d, expected %0d (%s)", st_drop_count, model.drop_count(), where));
    end
    model.clear_allowance();
    $display("NOTE %0.1f ns: %s checked, %0d packets, %0d host writes, %0d drops",
             now_ns(), where, packets_sent, writes_seen, model.drops);
  endtask

  // Random draws go one to a statement, because simulators differ in the order of argument evaluation.
  task automatic traffic(int queue_low, int queue_high, int length_low, int length_high, int duration);
    longint stop;
    int queue;
    stop = cycle + duration;
    while (cycle < stop) begin
      if (pl_items.size() < 2) begin
        queue = random.range(queue_low, queue_high);
        send(queue, random.range(length_low, length_high));
      end
      @(posedge clk);
    end
  endtask

  task automatic open_range(int queue_low, int queue_high, int size_code, int producer, bit line_aligned = 1'b0);
    for (int queue = queue_low; queue <= queue_high; queue++) begin
      open_queue(queue, 10, size_code, any_mode(line_aligned), producer, 0);
    end
    wait_fills();
  endtask

  task automatic expect_cached(int queue_low, int queue_high);
    for (int queue = queue_low; queue <= queue_high; queue++) begin
      if (!model.cache_full(queue)) begin
        fail($sformatf("queue %0d has no full cache after its fills", queue));
        break;
      end
    end
  endtask

  task automatic shuffle(ref int items [$]);
    int other;
    int value;
    for (int index = items.size() - 1; index > 0; index--) begin
      other = random.below(index + 1);
      value = items[index];
      items[index] = items[other];
      items[other] = value;
    end
  endtask

  task automatic start_bist();
    longint start;
    bist_level = 1'b1;
    start = cycle;
    while (bist_busy !== 1'b1 && cycle - start <= BIST_START_LIMIT) begin
      @(posedge clk);
    end
    if (bist_busy !== 1'b1) begin
      fatal($sformatf("bist_busy not high %0d cycles after bist_run rose", BIST_START_LIMIT));
    end

    // BIST and its sweep clear every queue, so the top forgets its rings too.
    model.clear_queues();
    top.reset();
  endtask

  // Waits for the end of a BIST that runs with bist_run high, then checks the failed macros.
  task automatic finish_bist(string where);
    longint start;
    logic [2*D:0] expected;
    start = cycle;
    while (!(bist_done === 1'b1 && bist_busy === 1'b0) && cycle - start < BIST_LIMIT) begin
      @(posedge clk);
    end
    if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
      fatal($sformatf("%s not done after %0d cycles", where, BIST_LIMIT));
    end
    expected = faulty_macros();
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %b after %s, expected %b from the macro models", bist_fail, where, expected));
    end
  endtask

  task automatic offer_through_sweep(int packet_queue, int config_queue);
    send(packet_queue, 96);
    top.ring(config_queue, 4, 2, ADDRESS_ODD, 0, cycle);
  endtask

  // RUNS

  task automatic run_workload();
    real throughput;
    longint beats;
    reset_slice(4);
    wait_ready();
    open_range(0, QUEUES - 1, 3, 1000);
    expect_cached(0, QUEUES - 1);
    window_start = cycle + 500;
    window_end = window_start + workload_cycles;
    traffic(0, QUEUES - 1, 64, 1518, int'(window_end - cycle));
    checkpoint("workload");
    beats = 0;
    foreach (window_packets[index]) begin
      if (!window_packets[index].dropped && !window_packets[index].cut) begin
        beats += window_packets[index].window_beats;
      end
    end
    throughput = real'(beats) * BEAT_BITS / real'(window_end - window_start);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
  endtask

  task automatic run_latency();
    int offset;
    reset_slice(4);
    wait_ready();
    for (offset = 0; offset < 64; offset++) begin
      open_queue(offset * 8, 10, 3, ADDRESS_OFFSET, 1000, offset);
    end
    wait_fills();
    wait_reported();
    measure_latency = 1'b1;
    measure_reports = 1'b1;

    // Queue offset * 8 lies in report group offset / 4. The first round climbs the groups one at
    // a time, the later ones alternate between the lowest and the highest groups left.
    for (int round = 0; round < D; round++) begin
      for (int step = 0; step < 64; step++) begin
        offset = step;
        if (round > 0) begin
          offset = step % 2 == 0 ? step / 2 : 63 - step / 2;
        end
        send(offset * 8, 64);
        wait_idle();
        wait_reported();
        cycles(4);
      end
    end
    measure_latency = 1'b0;
    measure_reports = 1'b0;
    checkpoint("latency");
    if (latency_count != 64 * D) begin
      fail($sformatf("latency measured on %0d packets, expected %0d", latency_count, 64 * D));
    end
    if (report_count != 64 * D) begin
      fail($sformatf("report time measured on %0d takes, expected %0d", report_count, 64 * D));
    end
    $display("NOTE reports of %0d takes offered at most %0d cycles after the beat of their take", report_count, report_most);
    $display("FIGURE latency_cycles %0d", latency_most);
  endtask

  // Line-aligned buffers keep every beat to one host write, so the stream never pauses.
  task automatic run_peak();
    int queues [$];
    reset_slice(4);
    wait_ready();
    open_range(0, QUEUES - 1, 3, 1000, 1'b1);
    expect_cached(0, QUEUES - 1);
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int slot = 0; slot < D; slot++) begin
        queues.push_back(queue);
      end
    end
    shuffle(queues);
    peak_total = 2 * queues.size();
    peak_beats = 0;
    peak_armed = 1'b1;
    foreach (queues[index]) begin
      send(queues[index], 64);
    end
    wait_sent();
    if (peak_armed || peak_active) begin
      fail("peak window did not close");
    end
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    $display("FIGURE peak_beats %0d", peak_beats);
    checkpoint("peak");
  endtask

  task automatic run_minsize();
    longint beats;
    reset_slice(4);
    wait_ready();
    open_range(0, QUEUES - 1, 3, 30000);
    expect_cached(0, QUEUES - 1);
    window_start = cycle + 200;
    window_end = window_start + minsize_cycles;
    traffic(0, QUEUES - 1, 64, 64, int'(window_end - cycle));
    checkpoint("minimum-size packets");
    beats = 0;
    foreach (window_packets[index]) begin
      if (!window_packets[index].dropped && !window_packets[index].cut) begin
        beats += window_packets[index].window_beats;
      end
    end
    $display("FIGURE minsize_gbps %0.1f", real'(beats) * BEAT_BITS / real'(window_end - window_start));
  endtask

  task automatic run_buffers();
    int queue;
    int size;
    reset_slice(4);
    wait_ready();

    // every size code, odd alignments and page ends, small rings
    top.round_trip = 96;
    for (int code = 0; code < 8; code++) begin
      open_queue(32 + 2 * code, 2, code, ADDRESS_ODD, 30000, 0);
      open_queue(33 + 2 * code, 1 + code % 3, code, code % 2 ? ADDRESS_CARRY : ADDRESS_PAGE_END, 30000, 0);
    end
    wait_fills();
    for (int round = 0; round < 4; round++) begin
      for (int code = 0; code < 8; code++) begin
        size = 256 << code;
        queue = 32 + 2 * code + random.below(2);
        send(queue, random.range(64, 3 * size < 16383 ? 3 * size : 16383));
      end
    end
    checkpoint("buffer sizes");

    // two writes from one beat, then a first beat that ends a line
    for (int index = 0; index < 4; index++) begin
      open_queue(120 + index, 10, 2, ADDRESS_PAIR, 1000, 27);
      open_queue(124 + index, 10, 2, ADDRESS_OFFSET, 1000, 40);
    end
    wait_fills();
    for (int index = 0; index < 4; index++) begin
      send(120 + index, 1050);
      send(124 + index, 64);
    end
    checkpoint("two writes from one beat");

    // more buffers than D at a small buffer size
    top.round_trip = 256;
    open_queue(100, 10, 0, ADDRESS_ODD, 1000, 0);
    open_queue(101, 10, 1, ADDRESS_PAGE_END, 1000, 0);
    wait_fills();
    send(100, 1518);
    send(101, 1518);
    send(100, 64);
    checkpoint("packets longer than D buffers");

    // out of buffers after a pause, without a pause, and after two buffers
    open_queue(110, 10, 1, ADDRESS_ODD, 1, 0);
    open_queue(111, 10, 1, ADDRESS_LINE, 1, 0);
    open_queue(112, 10, 0, ADDRESS_PAGE_END, 2, 0);
    wait_fills();
    top.doorbell(111, 1, cycle);
    wait_fills();
    send(110, 700);
    send(111, 700);
    send(112, 1000);
    checkpoint("packets cut short");
    top.doorbell(110, 10, cycle);
    top.doorbell(111, 10, cycle);
    top.doorbell(112, 10, cycle);
    wait_fills();
    send(110, 700);
    send(111, 300);
    send(112, 1000);
    checkpoint("queues refilled after running out");
  endtask

  task automatic run_hazards();
    int queue;
    reset_slice(4);
    wait_ready();
    open_range(8, 23, 3, 1000);
    open_queue(24, 10, 3, ADDRESS_LINE, 2, 0);
    wait_fills();

    // one queue and one state row, first beats two cycles apart
    repeat (D + 1) send(8, 64);
    checkpoint("back-to-back packets to one queue");
    for (int round = 0; round < D; round++) begin
      for (int queue = 12; queue < 16; queue++) begin
        send(queue, 64);
      end
    end
    checkpoint("back-to-back packets to one state row");
    for (int round = 0; round < 6; round++) begin
      queue = 16 + random.below(4);
      send(queue, 64 + 32 * random.below(3));
      send(20 + random.below(4), 64);
    end
    checkpoint("mixed packets to two state rows");

    // a third packet finds the ring empty after its pause
    repeat (D + 1) send(24, 64);
    checkpoint("back-to-back packets past the ring's end");

    // completions out of order, descriptors reversed within one
    top.jitter = 200;
    top.reverse = 1'b1;
    open_range(32, 63, 2, 30000);
    traffic(32, 63, 64, 800, 4000);
    checkpoint("fills out of order");
    top.jitter = 0;
    top.reverse = 1'b0;

    // first packet right after enable
    top.ring(70, 10, 3, ADDRESS_ODD, 0, cycle);
    top.doorbell(70, 100, cycle);
    top.enable(70, 1'b1, cycle);
    while (!model.enabled[70]) begin
      @(posedge clk);
    end
    cycles(ORDER_FREE_CYCLES);
    send(70, 64);
    send(70, 200);
    checkpoint("first packet after enable");

    // fills landing close to packets of their queue
    top.round_trip = 12;
    open_range(80, 83, 1, 30000);
    for (int round = 0; round < 150; round++) begin
      queue = 80 + random.below(4);
      send(queue, random.range(64, 300));
      cycles(random.below(24));
    end
    checkpoint("fills close to packets");
    top.round_trip = 256;
  endtask

  task automatic run_config();
    int stale;
    longint start;
    slice_packet waiting;
    slice_packet after;
    reset_slice(4);
    wait_ready();

    // a queue never enabled, also after a fill of its generation
    send(200, 128);
    checkpoint("packet to a disabled queue");
    inject(0, 200, 0, 0, 64'h0000_1234_5678_0000);
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    send(200, 128);
    checkpoint("packet to a disabled queue after a fill");

    // an empty ring, then a doorbell
    open_queue(201, 8, 3, ADDRESS_LINE, 0, 0);
    wait_fills();
    send(201, 64);
    checkpoint("packet to an empty ring");
    top.doorbell(201, 5, cycle);
    wait_fills();
    send(201, 200);
    send(201, 64);
    checkpoint("packets after the doorbell");

    // a new ring while completions of the old one are in flight
    open_queue(202, 8, 3, ADDRESS_ODD, 100, 0);
    wait_fills();
    repeat (D) send(202, 64);
    checkpoint("packets before reconfiguration");
    stale = model.ignored_fills;
    top.round_trip = 600;
    top.ring(202, 6, 1, ADDRESS_PAGE_END, 0, cycle);
    top.doorbell(202, 50, cycle);
    top.enable(202, 1'b1, cycle);
    top.round_trip = 256;
    cycles(320);
    send(202, 700);
    checkpoint("packet after reconfiguration");
    if (model.ignored_fills - stale != D) begin
      fail($sformatf("%0d stale fills reached the slice, expected %0d", model.ignored_fills - stale, D));
    end

    // a disable while completions are in flight
    open_queue(203, 8, 2, ADDRESS_LINE, 100, 0);
    wait_fills();
    repeat (D) send(203, 64);
    checkpoint("packets before disable");
    top.enable(203, 1'b0, cycle);
    cycles(300);
    send(203, 64);
    checkpoint("packet to a disabled queue with stale fills");
    for (int slot = 0; slot < D; slot++) begin
      inject(0, 203, slot, top.generation[203], 64'h0000_4321_0000_0040 + 64'(slot));
    end
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    send(203, 64);
    checkpoint("packet to a disabled queue after fills of its generation");
    top.enable(203, 1'b1, cycle);
    wait_fills();
    send(203, 64);
    checkpoint("packet after enable");

    // stale notice, fill to a cached slot, notice on cached slots
    wait_fills();
    inject(1, 202, 0, int'(top.generation[202]) - 1, 64'(D));
    inject(0, 202, model.head[202], top.generation[202], 64'hDEAD_BEEF_0000_0000);
    inject(1, 202, 0, top.generation[202], 64'(D));
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    send(202, 64);
    checkpoint("operations that must leave cached slots alone");

    // every size code on one queue
    for (int code = 0; code < 8; code++) begin
      open_queue(204, 8, code, ADDRESS_ODD, 100, 0);
      wait_fills();
      cycles(ORDER_FREE_CYCLES);
      send(204, (256 << code) + (128 << code) < 16383 ? (256 << code) + (128 << code) : 16383);
      checkpoint($sformatf("size code %0d", code));
    end

    // generation wrap
    for (int count = 0; count < 18; count++) begin
      top.ring(205, 4, 2, ADDRESS_LINE, 0, cycle);
    end
    top.doorbell(205, 20, cycle);
    top.enable(205, 1'b1, cycle);
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    repeat (3) send(205, 1000);
    checkpoint("generation wrap");

    // reconfiguration with counts unreported, reports held
    open_queue(206, 8, 2, ADDRESS_LINE, 100, 0);
    wait_fills();
    qr_hold_low = 1'b1;
    repeat (D) send(206, 64);
    wait_idle();
    cycles(ORDER_FREE_CYCLES);
    top.ring(206, 8, 1, ADDRESS_ODD, 0, cycle);
    top.doorbell(206, 100, cycle);
    top.enable(206, 1'b1, cycle);
    cycles(40);
    qr_hold_low = 1'b0;
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    send(206, 600);
    send(206, 64);
    checkpoint("reconfiguration with unreported buffers");

    // reconfiguration with a report on offer, then packets before the flush report
    open_queue(207, 8, 0, ADDRESS_ODD, 100, 0);
    wait_fills();
    qr_hold_low = 1'b1;
    send(207, 64);
    wait_idle();
    cycles(ORDER_FREE_CYCLES);
    top.enable(207, 1'b0, cycle);
    top.enable(207, 1'b1, cycle);
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    send(207, 300);
    cycles(20);
    qr_hold_low = 1'b0;
    checkpoint("reports held over a reconfiguration");

    // new generation while a packet waits between buffers
    inject(2, 208, 0, 3, 64'h8);
    inject(0, 208, 0, 3, 64'h0000_0001_2345_6000);
    wait_fills();
    cycles(ORDER_FREE_CYCLES);
    waiting = make_packet(208, 600, 1'b0);
    pl_items.push_back(waiting);
    start = cycle;
    while (!model.blocked() && cycle - start < PROGRESS_LIMIT) begin
      @(posedge clk);
    end
    if (!model.blocked() || waiting.buffers != 1) begin
      fatal("packet to queue 208 is not waiting for its second buffer");
    end
    cycles(2 * ORDER_FREE_CYCLES);
    inject(2, 208, 0, 4, 64'h8);
    inject(0, 208, 0, 4, 64'h0000_0001_2345_9040);
    wait_fills();
    wait_sent();
    if (!waiting.cut || waiting.buffers != 1) begin
      fail($sformatf("packet to queue 208 took %0d buffers and was %0scut short after its generation changed",
                     waiting.buffers, waiting.cut ? "" : "not "));
    end
    if (model.state[208][0] != SLOT_CACHED || model.descriptor[208][0] != 64'h0000_0001_2345_9040) begin
      fail("the fill of the new generation is not left cached in slot 0 of queue 208");
    end
    cycles(ORDER_FREE_CYCLES);
    after = make_packet(208, 200, 1'b0);
    pl_items.push_back(after);
    checkpoint("packet cut by a generation change");
    if (after.dropped || after.cut || after.buffers != 1) begin
      fail("packet after the generation change not written whole into the new buffer");
    end
  endtask

  // TWO CONFIGURATIONS WHILE REPORTS ARE HELD
  // Each round holds qr_ready low, takes buffers, applies two configurations
  // (disable and enable, or ring and enable), sometimes twice with buffers
  // taken in between, and takes more buffers before the reports are let go.
  task automatic run_reconfig();
    int queue;
    int rounds;
    int stages;
    int early_taken;
    int late_taken;
    int old_taken;
    int count;
    bit fillers;
    bit ring_first;
    int log_start;
    longint last_config;
    reset_slice(4);
    wait_ready();
    log_reports = 1'b1;
    rounds = 8;
    for (int round = 0; round < rounds; round++) begin
      queue = 40 + 67 * round;
      fillers = round % 2 == 1;
      ring_first = round % 4 >= 2;
      stages = round % 3 == 2 ? 2 : 1;
      early_taken = 1 + round % D;
      late_taken = round % (D + 1);

      open_queue(queue, 8, 0, ADDRESS_ODD, 100, 0);
      if (fillers) begin
        open_queue(queue + 1, 8, 0, ADDRESS_LINE, 100, 0);
        open_queue(queue + 2, 8, 0, ADDRESS_LINE, 100, 0);
      end
      wait_fills();
      cycles(ORDER_FREE_CYCLES);

      // reports held, buffers taken
      log_start = report_log.size();
      qr_hold_low = 1'b1;
      if (fillers) begin
        // The filler reports take the port and its spare register, so every
        // report of the queue under test is still chosen from its status.
        send(queue + 1, 64);
        wait_idle();
        cycles(16);
        send(queue + 2, 64);
        wait_idle();
        cycles(16);
      end
      repeat (early_taken) send(queue, 64);
      wait_idle();
      cycles(ORDER_FREE_CYCLES);
      old_taken = early_taken;

      // configurations, and buffers taken under each
      for (int stage = 0; stage < stages; stage++) begin
        if (ring_first && stage == stages - 1) begin
          top.ring(queue, 8, 0, ADDRESS_ODD, 0, cycle);
          top.doorbell(queue, 60, cycle);
        end else begin
          top.enable(queue, 1'b0, cycle);
        end
        top.enable(queue, 1'b1, cycle);
        wait_fills();
        cycles(ORDER_FREE_CYCLES);
        count = stage == stages - 1 ? late_taken : 1;
        repeat (count) send(queue, 64);
        wait_idle();
        cycles(ORDER_FREE_CYCLES);
        if (stage != stages - 1) begin
          old_taken += count;
        end
      end
      last_config = config_cycle[queue];
      cycles(40);
      qr_hold_low = 1'b0;
      checkpoint($sformatf("reconfig round %0d", round));
      check_reconfig(queue, log_start, last_config, old_taken, late_taken, fillers);
    end

    // every report of the run
    foreach (report_log[index]) begin
      if (report_log[index].count == 0 && !report_log[index].flush) begin
        fail($sformatf("report of queue %0d with count 0 and no qr_flush", report_log[index].queue));
      end
    end
    log_reports = 1'b0;
  endtask

  // Reports of one queue after its reports were released. Up to two reports
  // chosen before the last configuration (the port and its spare register)
  // may come first, with buffers taken before it. From the last qr_flush
  // report on, the counts add up to exactly the buffers taken after the last
  // configuration. With filler reports in both registers, the queue has just
  // one report, its qr_flush report.
  task automatic check_reconfig(int queue, int log_start, longint last_config, int old_taken, int late_taken, bit fillers);
    int last_flush;
    int early;
    int early_count;
    int late_count;
    report_entry entry;
    last_flush = -1;
    for (int index = log_start; index < report_log.size(); index++) begin
      if (report_log[index].queue == queue && report_log[index].flush) begin
        last_flush = index;
      end
    end
    if (last_flush < 0) begin
      fail($sformatf("queue %0d: no qr_flush report after its last configuration", queue));
      return;
    end
    if (report_log[last_flush].offered < last_config) begin
      fail($sformatf("queue %0d: last qr_flush report offered at cycle %0d, before the last configuration at %0d",
                     queue, report_log[last_flush].offered, last_config));
    end

    early = 0;
    early_count = 0;
    late_count = 0;
    for (int index = log_start; index < report_log.size(); index++) begin
      entry = report_log[index];
      if (entry.queue != queue) begin
        continue;
      end
      if (index < last_flush) begin
        early++;
        early_count += entry.count;
      end else begin
        late_count += entry.count;
        if (index > last_flush && entry.flush) begin
          fail($sformatf("queue %0d: second qr_flush report after its last configuration", queue));
        end
      end
    end
    if (early > (fillers ? 0 : 2) || early_count > old_taken) begin
      fail($sformatf("queue %0d: %0d reports with %0d buffers before its last qr_flush report, at most %0d reports with the %0d buffers taken before the last configuration",
                     queue, early, early_count, fillers ? 0 : 2, old_taken));
    end
    if (late_count != late_taken) begin
      fail($sformatf("queue %0d: reports from the qr_flush report on count %0d buffers, %0d were taken after the last configuration",
                     queue, late_count, late_taken));
    end
    if (fillers && report_log[last_flush].count != late_taken) begin
      fail($sformatf("queue %0d: qr_flush report counts %0d buffers, %0d were taken after the last configuration",
                     queue, report_log[last_flush].count, late_taken));
    end
  endtask

  task automatic run_backpressure();
    int queues [$];
    longint drain_start;
    longint drain_reports;
    reset_slice(4);
    wait_ready();
    open_range(0, 63, 2, 30000);

    // random hw_ready and gaps in the payload
    hw_percent = 50;
    pl_gap_percent = 20;
    traffic(0, 63, 64, 1518, 3000);
    checkpoint("random backpressure");
    hw_percent = 100;
    pl_gap_percent = 0;

    // hw_ready low for a long time
    hw_hold_low = 1'b1;
    traffic(0, 63, 64, 1518, 1500);
    hw_hold_low = 1'b0;
    checkpoint("long host write backpressure");

    // reports held, caches full: the stream must not pause
    wait_fills();
    expect_cached(0, 63);
    qr_hold_low = 1'b1;
    for (int queue = 0; queue < 64; queue++) begin
      for (int slot = 0; slot < D; slot++) begin
        queues.push_back(queue);
      end
    end
    shuffle(queues);
    foreach (queues[index]) begin
      send(queues[index], random.range(64, 256));
    end
    wait_idle();
    for (int count = 0; count < 8; count++) begin
      send(count, 64);
    end
    cycles(1000);
    qr_hold_low = 1'b0;
    checkpoint("long report backpressure");

    // one report group pending, then released
    open_range(REPORT_GROUP, REPORT_GROUP + GROUP_QUEUES - 1, 2, 30000);
    qr_hold_low = 1'b1;
    queues.delete();
    for (int queue = REPORT_GROUP; queue < REPORT_GROUP + GROUP_QUEUES; queue++) begin
      for (int slot = 0; slot < D; slot++) begin
        queues.push_back(queue);
      end
    end
    shuffle(queues);
    foreach (queues[index]) begin
      send(queues[index], 64);
    end
    wait_idle();
    cycles(20);
    drain_start = cycle;
    drain_reports = reports_seen;
    qr_hold_low = 1'b0;
    while (model.pending_total() > 0 && cycle - drain_start <= DRAIN_LIMIT) begin
      @(posedge clk);
    end
    if (model.pending_total() > 0) begin
      fail($sformatf("%0d buffers of one report group still unreported %0d cycles after qr_ready rose",
                     model.pending_total(), DRAIN_LIMIT));
    end
    if (reports_seen - drain_reports > GROUP_QUEUES + 2) begin
      fail($sformatf("%0d reports for %0d queues of one report group, whose counts were complete before qr_ready rose",
                     reports_seen - drain_reports, GROUP_QUEUES));
    end
    $display("NOTE %0d queues of one report group reported in %0d cycles with %0d reports",
             GROUP_QUEUES, cycle - drain_start, reports_seen - drain_reports);
    checkpoint("one report group");

    // deep take queue: short packets queue up behind held host writes
    for (int burst = 3; burst <= 10; burst++) begin
      wait_fills();
      hw_hold_low = 1'b1;
      repeat (burst) send(random.range(0, 63), 64);
      cycles(40 + random.below(40));
      hw_hold_low = 1'b0;
      checkpoint($sformatf("%0d short packets behind held writes", burst));
    end

    // both sides random
    hw_percent = 70;
    qr_percent = 30;
    pl_gap_percent = 10;
    traffic(0, 63, 64, 1518, 2000);
    checkpoint("random backpressure on both sides");
    hw_percent = 100;
    qr_percent = 100;
    pl_gap_percent = 0;
  endtask

  task automatic reopen_and_run(string where);
    open_range(0, 31, 2, 30000);
    traffic(0, 31, 64, 1518, 1200);
    checkpoint(where);
  endtask

  task automatic run_reset();
    reset_slice(4);
    wait_ready();
    open_range(0, 31, 2, 30000);

    // reset in mid-traffic, then a transfer offered through the sweep
    traffic(0, 31, 64, 1518, 700);
    reset_slice(3);
    offer_through_sweep(9, 40);
    wait_ready();
    checkpoint("transfer in the first cycle after reset");
    reopen_and_run("traffic after reset");

    // reset under long host write backpressure
    hw_hold_low = 1'b1;
    traffic(0, 31, 64, 1518, 600);
    reset_slice(3);
    offer_through_sweep(9, 40);
    wait_ready();
    cycles(200);
    hw_hold_low = 1'b0;
    checkpoint("transfer after reset under backpressure");
    reopen_and_run("traffic after reset under backpressure");

    // a one-cycle reset, with reports held
    qr_hold_low = 1'b1;
    traffic(0, 31, 64, 1518, 500);
    reset_slice(1);
    qr_hold_low = 1'b0;
    offer_through_sweep(9, 40);
    wait_ready();
    checkpoint("transfer after a one-cycle reset");
    reopen_and_run("traffic after a one-cycle reset");
  endtask

  task automatic run_bist();
    longint start;
    reset_slice(4);
    wait_ready();
    open_range(0, 15, 2, 30000);
    traffic(0, 15, 64, 1518, 500);
    checkpoint("traffic before BIST");

    // full BIST, with a transfer offered all through it
    start = cycle;
    start_bist();
    offer_through_sweep(3, 4);
    finish_bist("BIST");
    $display("FIGURE bist_cycles %0d", cycle - start);
    wait_ready();
    checkpoint("transfer after BIST");
    reopen_and_run("traffic after BIST");
    bist_level = 1'b0;
    cycles(20);
    if (bist_busy !== 1'b0) begin
      fail("bist_busy rose when bist_run fell after BIST had finished");
    end
    reopen_and_run("traffic after bist_run fell");

    // BIST stopped halfway
    start_bist();
    cycles(300);
    if (bist_busy !== 1'b1 || bist_done !== 1'b0) begin
      fail($sformatf("bist_busy %b bist_done %b halfway through BIST", bist_busy, bist_done));
    end
    bist_level = 1'b0;
    offer_through_sweep(3, 4);
    start = cycle;
    while (bist_busy === 1'b1 && cycle - start < SWEEP_LIMIT) begin
      @(posedge clk);
    end
    if (bist_done !== 1'b0) begin
      fail("bist_done high after BIST was stopped");
    end
    wait_ready();
    checkpoint("transfer after a stopped BIST");
    reopen_and_run("traffic after a stopped BIST");

    // BIST started again after the stop, to its end
    start_bist();
    finish_bist("BIST after a stopped one");
    wait_ready();
    reopen_and_run("traffic after BIST started again");
    bist_level = 1'b0;
    cycles(20);

    // rst_n alone in mid-BIST, bist_run held high
    start_bist();
    cycles(300);
    reset_slice(3);
    offer_through_sweep(3, 4);
    wait_ready();
    start = cycle;
    while (cycle - start < 200) begin
      if (bist_busy !== 1'b0 || bist_done !== 1'b0) begin
        fail($sformatf("bist_busy %b bist_done %b after a reset in mid-BIST with bist_run still high", bist_busy, bist_done));
        break;
      end
      @(posedge clk);
    end
    checkpoint("transfer after a reset in mid-BIST");
    reopen_and_run("traffic after a reset in mid-BIST");
    bist_level = 1'b0;
    cycles(20);
    reopen_and_run("traffic after bist_run fell");
  endtask

  task automatic run_shift();
    real shift_start_ns;
    real shift_end_ns;
    reset_slice(4);
    wait_ready();
    open_range(0, 15, 2, 30000);
    traffic(0, 15, 64, 1518, 300);
    checkpoint("traffic before shift");

    // Shift scrambles every register, so outputs are not judged until the next reset.
    judging = 1'b0;
    test_mode_level = 1'b1;
    cycles(2);
    scan_en_level = 1'b1;
    shifting = 1'b1;
    clock_ns = 5.0 * period_ns;
    cycles(1);
    shift_start_ns = now_ns();
    cycles(400);
    shift_end_ns = now_ns();
    shifting = 1'b0;
    scan_en_level = 1'b0;
    cycles(10);
    clock_ns = period_ns;
    test_mode_level = 1'b0;
    cycles(2);
    $display("FIGURE shift_start_ns %0.1f", shift_start_ns);
    $display("FIGURE shift_end_ns %0.1f", shift_end_ns);

    reset_slice(4);
    wait_ready();
    reopen_and_run("traffic after shift");

    // BIST after scan, as a production test runs it
    start_bist();
    finish_bist("BIST after shift");
    wait_ready();
    reopen_and_run("traffic after BIST");
    bist_level = 1'b0;
    cycles(20);
  endtask

  function automatic bit vector_unset(logic [127:0] entry);
    return $isunknown(entry) || entry === '1;
  endfunction

  task automatic require_file(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("%s missing or unreadable", path));
    end else begin
      $fclose(file);
    end
  endtask

  task automatic read_expected();
    int file;
    int value;
    int desc_per_queue;
    string line;
    string key;
    file = $fopen("tests/cases/slice_vectors/expected.txt", "r");
    if (file == 0) begin
      fatal("tests/cases/slice_vectors/expected.txt missing or unreadable");
    end
    desc_per_queue = -1;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        fatal($sformatf("expected.txt: cannot read line %s", line));
      end
      if (key == "st_drop_count") begin
        vector_drop_count = value;
      end else if (key == "desc_per_queue") begin
        desc_per_queue = value;
      end
    end
    $fclose(file);
    if (vector_drop_count < 0 || desc_per_queue < 0) begin
      fatal("expected.txt lacks st_drop_count or desc_per_queue");
    end
    if (desc_per_queue != D) begin
      fatal($sformatf("the vectors were made for %0d descriptors per queue, the slice has %0d", desc_per_queue, D));
    end
  endtask

  task automatic run_vectors();
    int count;
    logic [127:0] entry;
    fill_item item;
    longint mark;
    slice_packet packet;
    reset_slice(4);
    wait_ready();
    top.answer = 1'b0;

    // Entries that no line fills keep a value that no vector takes, since Verilator has no X.
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      vector_ops[index] = '1;
      vector_writes[index] = '1;
    end
    require_file("tests/cases/slice_vectors/ops.hex");
    require_file("tests/cases/slice_vectors/writes.hex");
    $readmemh("tests/cases/slice_vectors/ops.hex", vector_ops);
    $readmemh("tests/cases/slice_vectors/writes.hex", vector_writes);
    if (vector_unset(vector_ops[0]) || vector_unset(vector_writes[0])) begin
      fatal("tests/cases/slice_vectors/ops.hex or writes.hex holds no entry count");
    end
    if (vector_ops[0] == 0 || vector_ops[0] >= VECTOR_DEPTH - 1 || vector_writes[0] >= VECTOR_DEPTH - 1) begin
      fatal($sformatf("vector counts %0d and %0d out of range", vector_ops[0], vector_writes[0]));
    end
    count = int'(vector_ops[0]);
    vector_write_count = int'(vector_writes[0]);
    for (int index = 1; index <= vector_write_count; index++) begin
      if (vector_unset(vector_writes[index])) begin
        fatal($sformatf("writes.hex holds fewer than %0d entries", vector_write_count));
      end
    end
    if (!vector_unset(vector_ops[count + 1]) || !vector_unset(vector_writes[vector_write_count + 1])) begin
      fatal("ops.hex or writes.hex holds more entries than its count");
    end
    read_expected();
    vectors_on = 1'b1;

    for (int index = 1; index <= count; index++) begin
      entry = vector_ops[index];
      if (vector_unset(entry)) begin
        fatal($sformatf("ops.hex holds fewer than %0d entries", count));
      end
      case (entry[127:124])
        4'd1: begin
          mark = fills_taken;
          item = new(int'(entry[123:122]), int'(entry[121:113]), int'(entry[112:111]), int'(entry[110:107]), entry[63:0], cycle);
          top.push(item);
          while (fills_taken == mark) begin
            @(posedge clk);
          end
        end
        4'd2: begin
          mark = packets_sent;
          packet = new(packet_id, int'(entry[121:113]), int'(entry[112:99]), entry[31:0], 1'b1);
          packet_id++;
          if (packet.length < 64) begin
            fatal($sformatf("vector %0d has a packet of %0d bytes", index, packet.length));
          end
          pl_items.push_back(packet);
          while (packets_sent == mark) begin
            @(posedge clk);
          end
        end
        4'd3: begin
          wait_idle();
          cycles(int'(entry[31:0]));
        end
        default: fatal($sformatf("vector %0d has kind %0d", index, entry[127:124]));
      endcase
    end
    checkpoint("vectors");
    if (vector_write_index != vector_write_count) begin
      fail($sformatf("%0d host writes, the vectors hold %0d", vector_write_index, vector_write_count));
    end
    if (int'(st_drop_count) != vector_drop_count) begin
      fail($sformatf("st_drop_count %0d, the vectors expect %0d", st_drop_count, vector_drop_count));
    end
    $display("NOTE %0d operations and %0d host writes replayed", count, vector_write_count);
  endtask

  // MAIN

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", workload_cycles));
    trace = $test$plusargs("trace");
    clock_ns = period_ns;
    random = new(64'(seed) * 64'd1000003 + 64'd17);
    top = new(64'(seed) * 64'd7919 + 64'd5);
    $display("NOTE test %s, seed %0d, period %0.3f ns, %0d descriptors per queue", test_name, seed, period_ns, D);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "peak": run_peak();
      "minsize": run_minsize();
      "buffers": run_buffers();
      "hazards": run_hazards();
      "config": begin
        run_config();
        run_reconfig();
      end
      "reconfig": run_reconfig();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "bist": run_bist();
      "shift": run_shift();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

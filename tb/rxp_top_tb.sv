`timescale 1ns/1ps

module rxp_top_tb;

  import rxp_pkg::*;
  import rxp_top_tb_pkg::*;

  // RUN SETTINGS
  real period_ns;
  int seed;
  string test_name;
  longint watchdog_cycles;

  // CLOCKS
  logic clk;
  logic tck;
  longint cycle;

  // DUT PORTS
  logic rst_n;
  logic [SLICES-1:0] pl_valid;
  logic [SLICES-1:0] pl_ready;
  logic [SLICES*BEAT_BITS-1:0] pl_data;
  logic [SLICES-1:0] pl_sop;
  logic [SLICES-1:0] pl_eop;
  logic [SLICES*QUEUE_BITS-1:0] pl_queue;
  logic [SLICES*LEN_BITS-1:0] pl_len;
  logic [SLICES-1:0] hw_valid;
  logic [SLICES-1:0] hw_ready;
  logic [SLICES*LINE_BITS-1:0] hw_data;
  logic [SLICES*LINE_ADDR_BITS-1:0] hw_addr;
  logic [SLICES*6-1:0] hw_first;
  logic [SLICES*6-1:0] hw_last;
  logic [SLICES*QUEUE_BITS-1:0] hw_queue;
  logic [SLICES-1:0] hw_sop;
  logic [SLICES-1:0] hw_eop;
  logic [SLICES-1:0] hw_error;
  logic dr_valid;
  logic dr_ready;
  logic [ADDR_BITS-1:0] dr_addr;
  logic [COUNT_BITS-1:0] dr_count;
  logic [TAG_BITS-1:0] dr_tag;
  logic cp_valid;
  logic cp_ready;
  logic cp_kind;
  logic [TAG_BITS-1:0] cp_tag;
  logic [COUNT_BITS-1:0] cp_count;
  logic [COMPLETION_BITS-1:0] cp_data;
  logic [SLICES*DROP_COUNT_BITS-1:0] st_drop_count;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_PORT_BITS-1:0] scan_in;
  logic [SCAN_PORT_BITS-1:0] scan_out;
  logic shift_phase;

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
    .hw_ready      (hw_ready),
    .hw_data       (hw_data),
    .hw_addr       (hw_addr),
    .hw_first      (hw_first),
    .hw_last       (hw_last),
    .hw_queue      (hw_queue),
    .hw_sop        (hw_sop),
    .hw_eop        (hw_eop),
    .hw_error      (hw_error),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_addr       (dr_addr),
    .dr_count      (dr_count),
    .dr_tag        (dr_tag),
    .cp_valid      (cp_valid),
    .cp_ready      (cp_ready),
    .cp_kind       (cp_kind),
    .cp_tag        (cp_tag),
    .cp_count      (cp_count),
    .cp_data       (cp_data),
    .st_drop_count (st_drop_count),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_phase   (shift_phase)
  );

  rxp_top_tb_model model;

  // TAP register codes and the expected identification
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_8001;
  localparam int STATUS_BITS = 28;

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The test clock has its own phase, so its edges never line up with clk.
  initial begin
    tck = 1'b0;
    #7.3;
    forever #10 tck = ~tck;
  end

  // PAYLOAD SOURCES
  send_t send_queue [STREAMS][$];
  bit source_active [STREAMS];
  bit source_present [STREAMS];
  send_t source_packet [STREAMS];
  int unsigned source_seq [STREAMS];
  int source_beat [STREAMS];
  int source_wait [STREAMS];
  bit source_dropped [STREAMS];
  bit pl_fired [STREAMS];

  // traffic that refills itself
  bit auto_traffic [STREAMS];
  int auto_queue_low [STREAMS];
  int auto_queue_high [STREAMS];
  int auto_length_low [STREAMS];
  int auto_length_high [STREAMS];
  int auto_gap_percent [STREAMS];
  int auto_beat_gap [STREAMS];
  bit auto_reserved [STREAMS][QUEUES];     // left out of the random choice

  // host readiness
  int hw_ready_percent [STREAMS];
  bit hw_hold [STREAMS];
  int dr_ready_percent;
  bit dr_hold;
  bit cp_fired;
  int config_wait;             // cycles the configuration packet at the head has waited
  int config_wait_most;
  int stall_run;               // cycles cp_ready has been low with a transfer offered
  int stall_most;
  longint stall_most_cycle;
  bit stall_watch;
  longint bist_quiet_configs;  // configuration packets taken when every ready fell for BIST

  // MEASUREMENT
  longint window_start;
  longint window_end;
  longint window_beats;
  longint stream_beats [STREAMS];
  longint window_packets;
  longint stream_window_start [STREAMS];
  longint stream_window_end [STREAMS];
  bit every_cycle_check;
  int peak_beats;
  int pause_stream;            // stream whose pl_ready low cycles are counted, or -1
  int pause_cycles;
  bit measure_report_path;
  longint path_start [int];    // first beat of a timed take, by global queue
  int path_passed [int];       // requests of other slices transferred since that beat
  int path_most;
  int path_most_queue;
  int path_most_own;           // less one cycle for each request of another slice
  int path_count;

  // RESET AND BIST WATCH
  bit functional;
  bit reset_done;
  int reset_edges;
  bit sweep_watch;
  logic [SLICES:0] risen;
  longint rise_cycle [SLICES+1];
  longint first_fire [SLICES+1];
  int bist_watch;
  longint bist_armed_cycle;
  longint bist_quiet_cycle;
  longint bist_rise_cycle;
  longint last_request_cycle;
  bit restart_watch;
  int all_low_cycles;
  longint release_cycle;
  longint sweep_length;
  longint first_sweep_length;
  bit replenish;
  int replenish_low;
  int replenish_high;
  int flood_stream;            // slice whose queues get back-to-back doorbells, or -1
  int flood_next;

  // TRANSFER TRACE
  longint trace_from;
  longint trace_to;

  // SHIFT WATCH
  bit scan_watch;
  logic last_scan_en;
  longint scan_change_cycle;
  longint phase_cycle;
  longint group0_cycle;        // last cycle with shift_phase high, kept across changes
  int phase_count;

  // OUTPUT HOLD CHECK
  logic [SLICES-1:0] held_hw_valid;
  logic [LINE_ADDR_BITS+6+6+QUEUE_BITS+3-1:0] held_hw_fields [STREAMS];
  logic [LINE_BITS-1:0] held_hw_data [STREAMS];
  logic held_dr_valid;
  logic [ADDR_BITS+COUNT_BITS+TAG_BITS-1:0] held_dr_fields;
  logic [SLICES*DROP_COUNT_BITS-1:0] last_drop_count;

  // READYS IN RESET, PROGRESS AND SHIFT ACCESSES
  bit rst_n_risen;             // rst_n has been released once, so registers hold values
  int reset_edge;              // clk edges since rst_n fell
  logic [SLICES:0] reset_fault_shown;
  int progress_limit;          // longest wait of an offered beat, or 0 when not watched
  int progress_wait [STREAMS];
  int scan_enable_edges;       // edges with test_mode and scan_en both high
  int held_returns;            // held reads returned early for a read that waited

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    model = new(seed);
    if (!$value$plusargs("trace_queue=%d", model.trace_queue)) model.trace_queue = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    cycle = 0;
    peak_beats = 0;
    pause_stream = -1;
    pause_cycles = 0;
    measure_report_path = 0;
    path_most = 0;
    path_most_queue = -1;
    path_most_own = 0;
    path_count = 0;
    restart_watch = 0;
    all_low_cycles = 0;
    release_cycle = 0;
    sweep_length = 0;
    first_sweep_length = 0;
    replenish = 0;
    replenish_low = 0;
    replenish_high = -1;
    flood_stream = -1;
    flood_next = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pl_valid = '0;
    pl_data = '0;
    pl_sop = '0;
    pl_eop = '0;
    pl_queue = '0;
    pl_len = '0;
    hw_ready = '1;
    dr_ready = 1'b1;
    cp_valid = 1'b0;
    cp_kind = 1'b0;
    cp_tag = '0;
    cp_count = '0;
    cp_data = '0;
    cp_fired = 0;
    config_wait = 0;
    config_wait_most = 0;
    stall_run = 0;
    stall_most = 0;
    stall_most_cycle = 0;
    stall_watch = 0;
    bist_quiet_configs = 0;
    dr_ready_percent = 100;
    dr_hold = 0;
    window_start = -1;
    window_end = -1;
    window_beats = 0;
    stream_beats = '{default: 0};
    window_packets = 0;
    every_cycle_check = 0;
    functional = 1;
    reset_done = 0;
    reset_edges = 0;
    sweep_watch = 0;
    risen = '0;
    bist_watch = 0;
    bist_armed_cycle = 0;
    bist_quiet_cycle = 0;
    bist_rise_cycle = 0;
    last_request_cycle = 0;
    scan_watch = 0;
    last_scan_en = 1'b0;
    scan_change_cycle = 0;
    phase_cycle = 0;
    group0_cycle = 0;
    phase_count = 0;
    held_hw_valid = '0;
    held_dr_valid = 1'b0;
    held_dr_fields = '0;
    last_drop_count = '0;
    for (int s = 0; s < STREAMS; s++) begin
      source_active[s] = 0;
      source_present[s] = 0;
      source_seq[s] = 0;
      source_beat[s] = 0;
      source_wait[s] = 0;
      source_dropped[s] = 0;
      pl_fired[s] = 0;
      auto_traffic[s] = 0;
      auto_queue_low[s] = 0;
      auto_queue_high[s] = QUEUES - 1;
      auto_length_low[s] = 64;
      auto_length_high[s] = 1518;
      auto_gap_percent[s] = 0;
      auto_beat_gap[s] = 0;
      hw_ready_percent[s] = 100;
      hw_hold[s] = 0;
      stream_window_start[s] = -1;
      stream_window_end[s] = -1;
      held_hw_fields[s] = '0;
      held_hw_data[s] = '0;
    end
    for (int r = 0; r <= SLICES; r++) begin
      rise_cycle[r] = 0;
      first_fire[r] = 0;
    end
    rst_n_risen = 0;
    reset_edge = 0;
    reset_fault_shown = '0;
    progress_limit = 0;
    for (int s = 0; s < STREAMS; s++) progress_wait[s] = 0;
    scan_enable_edges = 0;
    held_returns = 0;
    rxp_top_tb_pkg::macro_watch = 1'b0;
    rxp_top_tb_pkg::macro_accesses = 0;
    run_test();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // READYS IN RESET
  // rst_n is asserted asynchronously, so every ready must be low from its
  // fall, and no edge while it is low may find one high. The reset at power-up
  // is left out, because the registers hold no value before it.
  always @(posedge rst_n) rst_n_risen = 1'b1;

  always @(negedge rst_n) begin
    if (rst_n_risen && functional) begin
      reset_edge = 0;
      reset_fault_shown = '0;
      #0.001;
      if ({cp_ready, pl_ready} !== '0)
        model.error($sformatf("readys %b (cp_ready, pl_ready) 1 ps after rst_n fell at %0.3f ns", {cp_ready, pl_ready}, $realtime));
    end
  end

  always @(posedge clk) begin
    if (rst_n_risen && functional && rst_n === 1'b0) watch_reset_readys();
  end

  function automatic void watch_reset_readys();
    logic [SLICES:0] readys;
    logic [SLICES:0] offers;
    string port;
    readys = {cp_ready, pl_ready};
    offers = {cp_valid, pl_valid};
    reset_edge++;
    for (int r = 0; r <= SLICES; r++) begin
      if (readys[r] !== 1'b1 || reset_fault_shown[r]) continue;
      reset_fault_shown[r] = 1'b1;
      port = r == SLICES ? "completion stream" : $sformatf("stream %0d", r);
      if (offers[r] === 1'b1)
        model.error($sformatf("%s: transfer at edge %0d after rst_n fell (valid and ready high at %0.1f ns)", port, reset_edge, $realtime));
      else
        model.error($sformatf("%s: ready high at edge %0d after rst_n fell (%0.1f ns)", port, reset_edge, $realtime));
    end
  endfunction

  // PROGRESS
  always @(posedge clk) begin
    if (functional && rst_n && progress_limit > 0) watch_progress();
  end

  // A stream that has stopped ends the run at once, since nothing after it
  // would move.
  task automatic watch_progress();
    for (int s = 0; s < STREAMS; s++) begin
      progress_wait[s] = (pl_valid[s] && pl_ready[s] !== 1'b1) ? progress_wait[s] + 1 : 0;
      if (progress_wait[s] > progress_limit) begin
        model.error($sformatf("stream %0d: a beat offered for %0d cycles was not taken (cycle %0d)", s, progress_wait[s], cycle));
        finish_run();
      end
    end
  endtask

  // MACRO ACCESSES IN SHIFT
  // The watch turns on a quarter cycle before an edge, clear of the events of
  // both clock edges.
  always @(posedge clk) scan_enable_edges = (test_mode === 1'b1 && scan_en === 1'b1) ? scan_enable_edges + 1 : 0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    rxp_top_tb_pkg::macro_watch = test_mode === 1'b1 && scan_en === 1'b1 && scan_enable_edges >= SCAN_ENABLE_EDGES;
  end

  // DRIVERS
  // Inputs change on the falling edge, half a cycle clear of the sampling edge.
  // A four-state start gives clk a falling edge at time 0, which is skipped so
  // that both simulators draw the same random numbers.
  always @(negedge clk) begin
    if (cycle != 0 && functional && replenish && cycle % 16 == 0) model.replenish(replenish_low, replenish_high);
    if (cycle != 0 && functional && flood_stream >= 0 && model.config_queue.size() == 0) flood_doorbell();
    if (cycle != 0 && functional) begin
      drive_payload();
      drive_completions();
      drive_readys();
    end
    if (scan_watch) drive_scan();
  end

  // A doorbell that repeats the producer index changes nothing but the ring
  // index's work, which then takes the slice's reports more slowly.
  function automatic void flood_doorbell();
    int q;
    q = flood_stream * QUEUES + flood_next % 64;
    flood_next++;
    if (!auto_reserved[flood_stream][q % QUEUES] && model.enabled[q] && model.host_epoch[q] == model.epoch[q])
      model.post_doorbell(q, model.host_producer[q]);
  endfunction

  function automatic void refill_traffic(int s);
    send_t item;
    while (auto_traffic[s] && send_queue[s].size() < 2) begin
      item.queue = model.between(auto_queue_low[s], auto_queue_high[s]);
      while (auto_reserved[s][item.queue]) item.queue = model.between(auto_queue_low[s], auto_queue_high[s]);
      item.length = model.between(auto_length_low[s], auto_length_high[s]);
      item.gap = model.chance(auto_gap_percent[s]) ? model.between(1, 8) : 0;
      item.beat_gap = auto_beat_gap[s];
      send_queue[s].push_back(item);
    end
  endfunction

  function automatic void drive_payload();
    int beats;
    int offset;
    logic [BEAT_BITS-1:0] beat_data;
    for (int s = 0; s < STREAMS; s++) begin
      if (pl_fired[s]) begin
        pl_fired[s] = 0;
        source_present[s] = 0;
        if (pl_eop[s]) begin
          source_active[s] = 0;
        end else begin
          source_beat[s]++;
          if (source_packet[s].beat_gap != 0 && model.chance(source_packet[s].beat_gap)) source_wait[s] = model.between(1, 3);
        end
      end
      refill_traffic(s);
      if (!source_active[s] && send_queue[s].size() != 0) begin
        source_packet[s] = send_queue[s].pop_front();
        source_active[s] = 1;
        source_beat[s] = 0;
        source_seq[s] = model.next_seq;
        model.next_seq++;
        source_wait[s] = source_packet[s].gap;
      end
      if (source_active[s] && !source_present[s]) begin
        if (source_wait[s] > 0) begin
          source_wait[s]--;
        end else begin
          // a new beat: its payload then holds until the transfer
          beats = (source_packet[s].length + BEAT_BYTES - 1) / BEAT_BYTES;
          for (int lane = 0; lane < BEAT_BYTES; lane++) begin
            offset = source_beat[s] * BEAT_BYTES + lane;
            if (offset < source_packet[s].length) beat_data[8 * lane +: 8] = packet_byte(source_seq[s], offset);
            else beat_data[8 * lane +: 8] = model.below(256);
          end
          pl_data[s * BEAT_BITS +: BEAT_BITS] = beat_data;
          pl_sop[s] = (source_beat[s] == 0);
          pl_eop[s] = (source_beat[s] == beats - 1);
          if (source_beat[s] == 0) begin
            pl_queue[s * QUEUE_BITS +: QUEUE_BITS] = source_packet[s].queue;
            pl_len[s * LEN_BITS +: LEN_BITS] = source_packet[s].length;
          end else begin
            pl_queue[s * QUEUE_BITS +: QUEUE_BITS] = model.below(QUEUES);
            pl_len[s * LEN_BITS +: LEN_BITS] = model.below(1 << LEN_BITS);
          end
          source_present[s] = 1;
        end
      end
      pl_valid[s] = source_present[s];
    end
  endfunction

  function automatic void drive_completions();
    if (cp_fired) cp_fired = 0;
    if (!model.cp_busy && !model.chance(model.cp_idle_percent)) void'(model.cp_next(cycle));
    if (model.cp_busy) begin
      cp_valid = 1'b1;
      if (model.cp_is_config) begin
        cp_kind = CP_KIND_CONFIG;
        cp_data = model.cp_config.bits;
        cp_tag = model.below(1 << TAG_BITS);
        cp_count = model.below(8);
      end else begin
        cp_kind = CP_KIND_DESC;
        cp_data = model.cp_item.data;
        cp_tag = model.cp_item.tag;
        cp_count = model.cp_item.count;
      end
    end else begin
      cp_valid = 1'b0;
    end
  endfunction

  function automatic void drive_readys();
    for (int s = 0; s < STREAMS; s++) begin
      hw_ready[s] = !hw_hold[s] && (hw_ready_percent[s] >= 100 || model.chance(hw_ready_percent[s]));
    end
    dr_ready = !dr_hold && model.host_ready_for_requests() && (dr_ready_percent >= 100 || model.chance(dr_ready_percent));
  endfunction

  // Each scan group takes new inputs half a cycle after its own shift edge.
  function automatic void drive_scan();
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      if (phase_cycle != 0 && cycle == phase_cycle + g && g < SCAN_GROUPS - 1) scan_in[g * SCAN_CHAINS +: SCAN_CHAINS] = model.below(1 << SCAN_CHAINS);
      if (phase_cycle != 0 && cycle == phase_cycle + g && g == SCAN_GROUPS - 1) begin
        scan_in[SCAN_PORT_BITS-1 -: 16] = model.below(1 << 16);
        scan_in[SCAN_PORT_BITS-17 -: 16] = model.below(1 << 16);
      end
    end
  endfunction

  // MONITORS
  always @(posedge clk) begin
    cycle++;
    if (functional) begin
      watch_reset();
      watch_bist();
      watch_payload();
      watch_host_writes();
      watch_requests();
      watch_completions();
      watch_outputs();
    end
    if (scan_watch) watch_shift();
  end

  function automatic void watch_reset();
    logic [SLICES:0] readys;
    readys = {cp_ready, pl_ready};
    if (!rst_n) begin
      reset_edges++;
      sweep_watch = 1;
      risen = '0;
      if (reset_edges >= 5 && ({readys, hw_valid, dr_valid} !== '0))
        model.error($sformatf("ready or valid high during reset: pl_ready %b cp_ready %b hw_valid %b dr_valid %b", pl_ready, cp_ready, hw_valid, dr_valid));
      return;
    end
    if (reset_edges != 0) release_cycle = cycle;
    reset_edges = 0;
    if (!sweep_watch) return;
    for (int r = 0; r <= SLICES; r++) begin
      if (!risen[r]) begin
        if (readys[r] === 1'b1) begin
          risen[r] = 1'b1;
          rise_cycle[r] = cycle;
          first_fire[r] = 0;
        end else if (readys[r] !== 1'b0) begin
          model.error($sformatf("ready %0d unknown during the clearing sweep", r));
        end
      end
    end
    if (risen != '1 && ({hw_valid, dr_valid} !== '0))
      model.error($sformatf("valid during the clearing sweep: hw_valid %b dr_valid %b", hw_valid, dr_valid));
    if (risen == '1) begin
      sweep_watch = 0;
      reset_done = 1;
      sweep_length = cycle - release_cycle;
      if (first_sweep_length == 0) first_sweep_length = sweep_length;
    end
  endfunction

  // BIST runs from the start bit until every ready rises again. Once every ready
  // is low they must all stay low until the sweep ends, with no request and no
  // host write beyond those of packets already taken.
  function automatic void watch_bist();
    logic [SLICES:0] readys;
    readys = {cp_ready, pl_ready};
    if (restart_watch && rst_n) begin
      if (readys === '0) all_low_cycles++;
      else all_low_cycles = 0;
      if (all_low_cycles == 64) model.error("every ready low for 64 cycles: BIST restarted without a new start edge");
    end
    case (bist_watch)
      1: begin
        if (dr_valid === 1'b1 && dr_ready && cycle > bist_armed_cycle + 16)
          model.error("descriptor request issued after BIST was started");
        if (readys === '0) begin
          bist_watch = 2;
          bist_quiet_cycle = cycle;
          bist_quiet_configs = model.config_total;
          if (model.outstanding.size() != 0 || (model.cp_busy && !model.cp_is_config))
            model.error($sformatf("readys fell for BIST with %0d completions outstanding", model.outstanding.size()));
        end
      end
      2: begin
        // A slice lets the packets in flight finish before its engines start,
        // and their last writes can leave a few cycles into the run.
        if (dr_valid !== 1'b0) model.error($sformatf("dr_valid during BIST at cycle %0d", cycle));
        for (int s = 0; s < STREAMS; s++) begin
          if (hw_valid[s] !== 1'b0 && !model.stream_busy(s))
            model.error($sformatf("stream %0d: hw_valid during BIST at cycle %0d with no packet left to write", s, cycle));
        end
        if (readys !== '0) begin
          if ($isunknown(readys)) model.error("ready unknown during BIST");
          bist_watch = 3;
          bist_rise_cycle = cycle;
          model.sweep_after_bist();
          risen = readys;
          for (int r = 0; r <= SLICES; r++) begin
            rise_cycle[r] = cycle;
            first_fire[r] = 0;
          end
        end
      end
      3: begin
        for (int r = 0; r <= SLICES; r++) begin
          if (!risen[r] && readys[r] === 1'b1) begin
            risen[r] = 1'b1;
            rise_cycle[r] = cycle;
          end
        end
        if (risen == '1) bist_watch = 0;
        else if (cycle > bist_rise_cycle + 64) model.error($sformatf("readys %b still low 64 cycles after BIST ended", readys));
      end
      default: ;
    endcase
  endfunction

  function automatic void watch_payload();
    packet_t p;
    int q;
    bit refill;
    for (int s = 0; s < STREAMS; s++) begin
      pl_fired[s] = rst_n && pl_valid[s] && (pl_ready[s] === 1'b1);
      if (s == pause_stream && pl_valid[s] && pl_ready[s] !== 1'b1) pause_cycles++;
      if (every_cycle_check) begin
        if (stream_window_start[s] < 0) begin
          if (pl_fired[s]) begin
            stream_window_start[s] = cycle;
            stream_window_end[s] = cycle + peak_beats - 1;
          end
        end else if (cycle <= stream_window_end[s] && !pl_fired[s]) begin
          model.error($sformatf("stream %0d missed a beat at cycle %0d inside the peak window", s, cycle));
        end
      end
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d stream %0d: pl_valid %b pl_ready %b sop %b eop %b queue %0d", cycle, s, pl_valid[s], pl_ready[s],
                 pl_sop[s], pl_eop[s], pl_queue[s * QUEUE_BITS +: QUEUE_BITS]);
      if (!pl_fired[s]) continue;
      if (first_fire[s] == 0) first_fire[s] = cycle;
      if (pl_sop[s]) begin
        q = s * QUEUES + int'(pl_queue[s * QUEUE_BITS +: QUEUE_BITS]);
        refill = model.enabled[q] && model.fetch[q] == model.credit_limit(q) && model.fetch[q] < model.producer[q];
        p = model.packet_start(s, int'(pl_queue[s * QUEUE_BITS +: QUEUE_BITS]), int'(pl_len[s * LEN_BITS +: LEN_BITS]),
                               source_seq[s], cycle);
        source_dropped[s] = p.dropped;
        if (measure_report_path) start_path(q, refill, p);
      end
      if (cycle >= window_start && cycle < window_end && !source_dropped[s]) begin
        window_beats++;
        stream_beats[s]++;
        if (pl_sop[s]) window_packets++;
      end
    end
  endfunction

  // Core registers reset at clk edges, so outputs can hold their old or start
  // values for the first edges of a reset. A handshake while rst_n is low is
  // not counted, and watch_reset() checks that the outputs are low by edge 5.
  function automatic void watch_host_writes();
    if (!rst_n) return;
    for (int s = 0; s < STREAMS; s++) begin
      if (hw_valid[s] === 1'b1 && hw_ready[s]) begin
        if ($isunknown({hw_addr[s * LINE_ADDR_BITS +: LINE_ADDR_BITS], hw_first[s * 6 +: 6], hw_last[s * 6 +: 6],
                        hw_queue[s * QUEUE_BITS +: QUEUE_BITS], hw_sop[s], hw_eop[s], hw_error[s]}))
          model.error($sformatf("stream %0d: host write with unknown fields", s));
        model.host_write(s, hw_addr[s * LINE_ADDR_BITS +: LINE_ADDR_BITS], int'(hw_first[s * 6 +: 6]), int'(hw_last[s * 6 +: 6]),
                         int'(hw_queue[s * QUEUE_BITS +: QUEUE_BITS]), hw_sop[s], hw_eop[s], hw_error[s],
                         hw_data[s * LINE_BITS +: LINE_BITS], cycle);
      end
    end
  endfunction

  // REPORT PATH
  // A take is timed from its first beat to its queue's request only while its
  // slice has nothing else in flight, which is when the bound holds.
  function automatic void start_path(int q, bit refill, packet_t p);
    foreach (path_start[other]) begin
      if (other / QUEUES == q / QUEUES) begin
        model.error($sformatf("report path: take of queue %0d while queue %0d of the same slice waits for its request", q, other));
        return;
      end
    end
    if (!refill || p.dropped || p.buffers != 1) begin
      model.error($sformatf("report path: packet to queue %0d is not one take that leads to a request", q));
      return;
    end
    if (model.config_queue.size() != 0 || (model.cp_busy && model.cp_is_config)) begin
      model.error($sformatf("report path: take of queue %0d with a configuration packet on its way", q));
      return;
    end
    path_start[q] = cycle;
    path_passed[q] = 0;
  endfunction

  function automatic void time_request(int q);
    int elapsed;
    int limit;
    if (path_start.exists(q)) begin
      elapsed = int'(cycle - path_start[q]);
      limit = REPORT_PATH_LIMIT + path_passed[q];
      if (elapsed > limit)
        model.error($sformatf("report path: request for queue %0d %0d cycles after its packet's first beat, limit %0d for %0d earlier requests of other slices",
                              q, elapsed, limit, path_passed[q]));
      if (elapsed > path_most) begin
        path_most = elapsed;
        path_most_queue = q;
      end
      if (elapsed - path_passed[q] > path_most_own) path_most_own = elapsed - path_passed[q];
      path_count++;
      path_start.delete(q);
      path_passed.delete(q);
    end
    foreach (path_start[other]) begin
      if (other / QUEUES != q / QUEUES) path_passed[other]++;
      else model.error($sformatf("report path: request for queue %0d while queue %0d of the same slice waits for its request", q, other));
    end
  endfunction

  function automatic void watch_requests();
    if (!rst_n) return;
    if (measure_report_path && path_start.num() != 0 && dr_valid === 1'b1 && !dr_ready)
      model.error("report path: dr_ready low while a take waits for its request");
    if (dr_valid === 1'b1 && dr_ready) begin
      if ($isunknown({dr_addr, dr_count, dr_tag})) model.error("descriptor request with unknown fields");
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d request queue %0d addr %h count %0d", cycle, dr_tag[TAG_BITS-1 -: GLOBAL_QUEUE_BITS], dr_addr, dr_count);
      last_request_cycle = cycle;
      if (measure_report_path) time_request(int'(dr_tag[TAG_BITS-1 -: GLOBAL_QUEUE_BITS]));
      model.request(dr_addr, int'(dr_count), dr_tag, cycle);
    end
  endfunction

  function automatic void watch_completions();
    if (!rst_n) return;
    if (cp_valid && cp_ready !== 1'b1 && !sweep_watch && bist_watch == 0) begin
      stall_run++;
      if (stall_watch && stall_run > stall_most) begin
        stall_most = stall_run;
        stall_most_cycle = cycle;
      end
    end else begin
      stall_run = 0;
    end
    if (cp_valid && model.cp_is_config) begin
      if (cp_ready !== 1'b1) begin
        config_wait++;
      end else begin
        if (config_wait > config_wait_most) config_wait_most = config_wait;
        config_wait = 0;
      end
    end
    if (cp_valid && cp_ready === 1'b1) begin
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d completion stream: kind %b tag %h", cycle, cp_kind, cp_tag);
      cp_fired = 1;
      if (first_fire[SLICES] == 0) first_fire[SLICES] = cycle;
      model.cp_transfer(cycle);
    end
  endfunction

  // Valid and payload hold until the transfer, and the drop counters only grow
  // and never pass the drops predicted so far.
  function automatic void watch_outputs();
    logic [LINE_ADDR_BITS+6+6+QUEUE_BITS+3-1:0] fields;
    int first;
    int last;
    if (!rst_n || !reset_done) begin
      held_hw_valid = '0;
      held_dr_valid = 1'b0;
      last_drop_count = '0;
      return;
    end
    if ($isunknown({pl_ready, cp_ready, hw_valid, dr_valid}))
      model.error($sformatf("handshake unknown: pl_ready %b cp_ready %b hw_valid %b dr_valid %b", pl_ready, cp_ready, hw_valid, dr_valid));
    for (int s = 0; s < STREAMS; s++) begin
      fields = {hw_addr[s * LINE_ADDR_BITS +: LINE_ADDR_BITS], hw_first[s * 6 +: 6], hw_last[s * 6 +: 6],
                hw_queue[s * QUEUE_BITS +: QUEUE_BITS], hw_sop[s], hw_eop[s], hw_error[s]};
      if (held_hw_valid[s]) begin
        if (hw_valid[s] !== 1'b1) model.error($sformatf("stream %0d: hw_valid fell before its transfer", s));
        else if (fields !== held_hw_fields[s]) model.error($sformatf("stream %0d: host write changed before its transfer", s));
        else begin
          first = int'(hw_first[s * 6 +: 6]);
          last = int'(hw_last[s * 6 +: 6]);
          for (int lane = first; lane <= last; lane++) begin
            if (hw_data[s * LINE_BITS + 8 * lane +: 8] !== held_hw_data[s][8 * lane +: 8]) begin
              model.error($sformatf("stream %0d: host write data changed before its transfer", s));
              break;
            end
          end
        end
      end
      held_hw_valid[s] = (hw_valid[s] === 1'b1) && !hw_ready[s];
      held_hw_fields[s] = fields;
      held_hw_data[s] = hw_data[s * LINE_BITS +: LINE_BITS];
    end
    if (held_dr_valid) begin
      if (dr_valid !== 1'b1) model.error("dr_valid fell before its transfer");
      else if ({dr_addr, dr_count, dr_tag} !== held_dr_fields) model.error("descriptor request changed before its transfer");
    end
    held_dr_valid = (dr_valid === 1'b1) && !dr_ready;
    held_dr_fields = {dr_addr, dr_count, dr_tag};
    for (int s = 0; s < STREAMS; s++) begin
      if (st_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS] < last_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS])
        model.error($sformatf("stream %0d: drop count fell from %0d to %0d", s, last_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS],
                              st_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS]));
      if ($isunknown(st_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS]) ||
          st_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS] > model.expected_drops[s] + model.drop_slack[s])
        model.error($sformatf("stream %0d: drop count %0d, at most %0d predicted", s, st_drop_count[s * DROP_COUNT_BITS +: DROP_COUNT_BITS],
                              model.expected_drops[s] + model.drop_slack[s]));
    end
    last_drop_count = st_drop_count;
  endfunction

  // With test_mode high, the edge that samples a change of scan_en still
  // clocks the old mode, and the next 8 edges are held off. After a rise,
  // group 0 is next clocked on the first edge of its five-cycle grid past the
  // hold-off. Until a group 0 edge has been seen the grid is not known, and
  // any of edges 9 to 13 after the rise is taken.
  function automatic void watch_shift();
    logic mode;
    longint since_change;
    bit held;
    bit expected;
    if (test_mode !== 1'b1) return;

    // mode and hold-off of this cycle's closing edge
    mode = last_scan_en;
    since_change = cycle - scan_change_cycle;
    held = since_change >= 1 && since_change <= 8;
    if (scan_en !== last_scan_en) begin
      last_scan_en = scan_en;
      scan_change_cycle = cycle;
    end

    if ($isunknown(shift_phase)) begin
      model.error($sformatf("shift_phase unknown in test mode at %0.1f ns", edge_ns(cycle)));
    end else if (held) begin
      if (shift_phase) model.error($sformatf("shift_phase high at %0.1f ns, on held-off edge %0d after scan_en changed to %b", edge_ns(cycle),
                                             since_change, mode));
    end else if (!mode) begin
      if (shift_phase) model.error($sformatf("shift_phase high in capture mode at %0.1f ns", edge_ns(cycle)));
    end else begin
      // steady shift, or the first round after a rise
      if (phase_cycle != 0) expected = (cycle - phase_cycle == 5);
      else if (group0_cycle != 0) expected = ((cycle - group0_cycle) % 5 == 0);
      else expected = shift_phase || since_change >= 13;

      if (shift_phase && !expected) begin
        if (phase_cycle != 0) model.error($sformatf("shift_phase pulses %0d cycles apart at %0.1f ns", cycle - phase_cycle, edge_ns(cycle)));
        else model.error($sformatf("shift_phase high at %0.1f ns, %0d edges after scan_en rose, off the rounds of group 0", edge_ns(cycle), since_change));
      end else if (!shift_phase && expected) begin
        if (phase_cycle != 0) model.error($sformatf("shift_phase missed a round in shift mode at %0.1f ns", edge_ns(cycle)));
        else model.error($sformatf("shift_phase not high at %0.1f ns, %0d edges after scan_en rose, in the first round after the hold-off", edge_ns(cycle),
                                   since_change));
      end

      if (shift_phase) begin
        group0_cycle = cycle;
        phase_count++;
      end
      if (shift_phase || expected) phase_cycle = cycle;
    end

    // new shift stretch after the hold-off
    if (cycle == scan_change_cycle) phase_cycle = 0;
  endfunction

  // RUN END
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("requests %0d, completions %0d, configuration packets %0d, host writes %0d",
             model.request_total, model.completion_total, model.config_total, model.write_total);
    $display("generation %s", model.gen_rule_text());
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // SEQUENCE TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit sources_idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (source_active[s] || send_queue[s].size() != 0 || auto_traffic[s]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_config_sent(int limit = 20000);
    longint start;
    start = cycle;
    while (model.config_queue.size() != 0 || (model.cp_busy && model.cp_is_config)) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error("configuration packets not accepted in time");
        return;
      end
    end
  endtask

  // Settled: nothing offered, outstanding or owed, and no output activity for a while.
  // A queue still short of min(producer, credit) in a quiet block may be
  // waiting for the look map's scan, so the run stays until it is fetched or
  // LOOK_LIMIT has passed, and then settles again behind the request.
  task automatic settle(string where, int limit = 30000);
    int quiet;
    longint start;
    longint look_start;
    bit timed_out;
    quiet = 0;
    start = cycle;
    look_start = -1;
    timed_out = 0;
    while (quiet < 48) begin
      @(posedge clk);
      if (!sources_idle() || model.outstanding.size() != 0 || model.cp_busy || model.config_queue.size() != 0 ||
          !model.streams_idle() || hw_valid !== '0 || dr_valid !== 1'b0 || sweep_watch || bist_watch != 0)
        quiet = 0;
      else
        quiet++;
      if (cycle > start + limit) begin
        model.error($sformatf("%s: no settled state after %0d cycles (outstanding %0d, hw_valid %b, dr_valid %b, pl_ready %b)",
                              where, limit, model.outstanding.size(), hw_valid, dr_valid, pl_ready));
        timed_out = 1;
        break;
      end
      if (quiet == 48 && model.queues_short() != 0) begin
        if (look_start < 0) look_start = cycle;
        if (cycle < look_start + LOOK_LIMIT) quiet = 0;
      end
    end
    if (!timed_out && look_start >= 0)
      $display("%s: queues short of min(producer, credit) for %0d cycles of a quiet block", where, cycle - look_start);
    model.check_settled(st_drop_count, where);
  endtask

  task automatic send(int s, int local_queue, int length, int gap = 0, int beat_gap = 0);
    send_t item;
    item.queue = local_queue;
    item.length = length;
    item.gap = gap;
    item.beat_gap = beat_gap;
    send_queue[s].push_back(item);
  endtask

  task automatic wait_sources(int limit = 50000);
    longint start;
    start = cycle;
    while (!sources_idle()) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error("payload sources did not finish");
        return;
      end
    end
  endtask

  task automatic wait_stream_written(int limit = 20000);
    longint start;
    start = cycle;
    while (!sources_idle() || !model.streams_idle()) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error("packets not written in time");
        return;
      end
    end
  endtask

  // The same for one stream, while others may carry traffic.
  task automatic wait_stream_written_on(int s, int limit = 20000);
    longint start;
    start = cycle;
    while (source_active[s] || send_queue[s].size() != 0 || !model.stream_idle(s)) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error($sformatf("stream %0d: packets not written in time", s));
        return;
      end
    end
  endtask

  task automatic assert_reset(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    withdraw_offers();
  endtask

  // A core reset withdraws every offered transfer.
  function automatic void withdraw_offers();
    for (int s = 0; s < STREAMS; s++) begin
      send_queue[s].delete();
      source_active[s] = 0;
      source_present[s] = 0;
      auto_traffic[s] = 0;
      pl_fired[s] = 0;
    end
    pl_valid = '0;
    cp_valid = 1'b0;
    cp_fired = 0;
    bist_watch = 0;
    window_start = -1;
    window_end = -1;
    model.reset_asserted();
  endfunction

  task automatic release_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    model.reset_released();
    rst_n = 1'b1;
  endtask

  task automatic wait_readys(string where, int limit = 20000);
    longint start;
    start = cycle;
    @(posedge clk);
    while (sweep_watch || bist_watch != 0) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error($sformatf("%s: readys did not rise within %0d cycles", where, limit));
        return;
      end
    end
  endtask

  task automatic reset_core(int low_cycles = 8);
    assert_reset(0.4);
    wait_cycles(low_cycles);
    release_reset();
    wait_readys("reset");
  endtask

  task automatic post_rings(int first, int last, int ring, int size, int unsigned producer_value, int mode = PLACE_MIXED);
    for (int q = first; q <= last; q++) begin
      model.placement[q] = mode;
      model.configure(q, ring, size, producer_value, 0);
    end
  endtask

  // Local queues first to last of every slice. Every ring goes before the
  // enables, so that no enable finds its ring's flush window open and holds
  // the stream, and the slices take turns, so that each ring index has room
  // for its next configuration. Back to back, every enable is held.
  task automatic configure_slices(int first, int last, int ring, int size, int unsigned producer_value, int mode = PLACE_MIXED,
                                  bit back_to_back = 0);
    if (back_to_back) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int q = s * QUEUES + first; q <= s * QUEUES + last; q++) begin
          model.placement[q] = mode;
          model.configure(q, ring, size, producer_value);
        end
      end
    end else begin
      for (int k = first; k <= last; k++) for (int s = 0; s < STREAMS; s++) post_rings(s * QUEUES + k, s * QUEUES + k, ring, size, producer_value, mode);
      for (int k = first; k <= last; k++) for (int s = 0; s < STREAMS; s++) model.post_enable(s * QUEUES + k, 1);
    end
  endtask

  function automatic void start_auto(int s, int queue_low, int queue_high, int length_low, int length_high, int gap_percent = 0, int beat_gap = 0);
    auto_queue_low[s] = queue_low;
    auto_queue_high[s] = queue_high;
    auto_length_low[s] = length_low;
    auto_length_high[s] = length_high;
    auto_gap_percent[s] = gap_percent;
    auto_beat_gap[s] = beat_gap;
    auto_traffic[s] = 1;
  endfunction

  function automatic void stop_auto();
    for (int s = 0; s < STREAMS; s++) auto_traffic[s] = 0;
  endfunction

  // Rates are stated at 1.0 GHz whatever period the run uses.
  function automatic real gbps(longint beats, longint cycles);
    return real'(beats * BEAT_BITS) / real'(cycles);
  endfunction

  function automatic real edge_ns(longint edge_number);
    return (edge_number - 0.5) * period_ns;
  endfunction

  // TEST ACCESS PORT
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    @(negedge tck);
    #3.1;
    trst_n = 1'b0;
    #45.7;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++) tap_step(k == 3, code[k], captured[k]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(int length, logic [63:0] value_in, output logic [63:0] value_out);
    logic unused;
    value_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) tap_step(k == length - 1, value_in[k], value_out[k]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01) model.error($sformatf("instruction register captured %b, expected xx01", captured));
  endtask

  task automatic check_idcode(string where, bit load = 0);
    logic [63:0] value;
    if (load) tap_instruction(IR_IDCODE);
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) model.error($sformatf("%s: IDCODE read %h, expected %h", where, value[31:0], IDCODE_VALUE));
  endtask

  task automatic bist_start(bit start);
    logic [63:0] value;
    tap_instruction(IR_BIST_CONTROL);
    tap_dr(1, {63'h0, start}, value);
    if (start) begin
      bist_watch = 1;
      bist_armed_cycle = cycle;
    end
  endtask

  // The start bit is shifted in and the TAP is left in Update-DR, so that the
  // write that starts BIST lands on the next tck rising edge, 20 cycles on.
  task automatic bist_start_prepare();
    logic unused;
    bist_start(0);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic bist_start_release();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    bist_watch = 1;
    bist_armed_cycle = cycle;
  endtask

  task automatic bist_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, 64'h0, value);
    status = value[STATUS_BITS-1:0];
  endtask

  // Poll until done and idle. Pass reads 0 before done. From done on, the fail
  // bits name the macros that the models were told to fail, and pass is set
  // only when there are none.
  task automatic bist_finish(string where, int limit = 300000);
    logic [STATUS_BITS-1:0] status;
    logic [FAIL_BITS-1:0] expected;
    longint start;
    expected = faulty_macros();
    start = cycle;
    status = '0;
    while (status[1] !== 1'b1 || status[0] !== 1'b0) begin
      bist_status(status);
      if ($isunknown(status)) model.error($sformatf("%s: BIST status unknown (%b)", where, status));
      if (status[1] === 1'b0 && status[2] !== 1'b0)
        model.error($sformatf("%s: BIST status %h shows pass before done", where, status));
      if (status[1] === 1'b1 && status[STATUS_BITS-1:3] !== expected)
        model.error($sformatf("%s: BIST status %h while finishing, expected fail bits %h", where, status, expected));
      if (cycle > start + limit) begin
        model.error($sformatf("%s: BIST not done after %0d cycles, status %h", where, limit, status));
        return;
      end
    end
    if (status[STATUS_BITS-1:3] !== expected || status[2] !== (expected == '0))
      model.error($sformatf("%s: BIST status %h, pass %b, fail bits %h, expected fail bits %h from the macro models",
                            where, status, status[2], status[STATUS_BITS-1:3], expected));
    if (bist_watch == 1) model.error($sformatf("%s: BIST reported done without holding the readys low", where));
    wait_readys(where);
  endtask

  // The first transfer that a ready allows must be taken in the first cycle it is high.
  task automatic check_first_transfer(int stream, string where);
    if (first_fire[stream] != rise_cycle[stream])
      model.error($sformatf("%s: first transfer on port %0d at cycle %0d, its ready rose at %0d", where, stream, first_fire[stream], rise_cycle[stream]));
  endtask

  // TESTS
  task automatic run_test();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    repeat (3) @(posedge clk);
    tap_reset();
    release_reset();
    wait_readys("first reset");
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "peak": test_peak();
      "minsize": test_minsize();
      "buffers": test_buffers();
      "config": begin
        test_config();
        reset_core();
        test_reconfig();
        $display("longest look latency: %0d cycles (queue %0d)", model.look_latency_most, model.look_latency_queue);
      end
      "reconfig": test_reconfig();
      "order": test_order();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "bist": test_bist();
      "bist_reset": test_bist_reset();
      "shift": test_shift();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int window;
    int placement;
    real rate;
    if (!$value$plusargs("window=%d", window)) window = 40000;
    // Buffers at random alignments unless a placement is given
    if (!$value$plusargs("placement=%d", placement)) placement = PLACE_MIXED;
    configure_slices(0, QUEUES - 1, 5, 3, 32, placement);
    settle("workload set-up", 60000);
    for (int s = 0; s < STREAMS; s++) start_auto(s, 0, QUEUES - 1, 64, 1518);
    wait_cycles(2);
    window_start = cycle + 1;
    window_end = window_start + window;
    wait (cycle >= window_end);
    stop_auto();
    rate = gbps(window_beats, window);
    $display("FIGURE workload_start_ns %0.1f", edge_ns(window_start - 1));
    $display("FIGURE workload_end_ns %0.1f", edge_ns(window_end - 1));
    $display("FIGURE throughput_gbps %0.1f", rate);
    $display("workload: %0d beats and %0d packets in %0d cycles", window_beats, window_packets, window);
    for (int s = 0; s < STREAMS; s++) $display("workload: slice %0d takes %0.1f Gb/s", s, gbps(stream_beats[s], window));
    if (rate < 1020.0) model.error($sformatf("throughput %0.1f Gb/s, limit 1020", rate));
    reconfigure_under_load();
    settle("workload end", 20000);
    $display("longest look latency: %0d cycles (queue %0d)", model.look_latency_most, model.look_latency_queue);
    hold_behind_backlog();
    $display("longest look latency with the report backlog: %0d cycles (queue %0d)", model.look_latency_most, model.look_latency_queue);
  endtask

  // CR-5.3: HOLD BEHIND A REPORT BACKLOG
  // Minimum-size packets take a buffer of every queue of slice 0 but the
  // last, while repeated doorbells keep the slice's ring index busy, so that
  // the slice makes reports faster than the ring index takes them. The
  // report search takes the pending groups in turn, one member each, so the
  // other members of the last queue's group go last and keep that queue
  // waiting longest. The queue is then disabled and enabled again, and the
  // enable is held until the disable's flush report. The hold is the longest
  // time that cp_ready is low with a transfer offered.
  task automatic hold_behind_backlog();
    int q;
    int order [$];
    int pick;
    int swap;
    q = QUEUES - 1;
    for (int k = 0; k < QUEUES - 32; k++) order.push_back(k);
    for (int k = order.size() - 1; k > 0; k--) begin
      pick = model.below(k + 1);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = QUEUES - 32; k < QUEUES - 1; k++) order.push_back(k);
    flood_stream = 0;
    foreach (order[k]) send(0, order[k], 64);
    wait_sources();
    stall_most = 0;
    stall_watch = 1;
    model.post_enable(q, 0);
    model.post_enable(q, 1);
    wait_applied(q);
    stall_watch = 0;
    flood_stream = -1;
    $display("FIGURE config_hold_max_cycles %0d", stall_most);
    $display("hold behind a report backlog: %0d cycles (cycle %0d, behind packets to %0d queues of slice 0)", stall_most, stall_most_cycle,
             order.size());
    settle("hold behind a backlog", 20000);
  endtask

  // CR-5.3: RECONFIGURATION UNDER LOAD
  // After the throughput window the four streams keep running at full rate
  // to random queues, and one queue of a slice at a time is brought up again
  // (a ring packet, a doorbell and an enable back to back) or disabled and
  // enabled again. Every other queue of the slice has consumption to report,
  // so the held enable waits behind those reports. The interface gives no
  // bound for the hold, so the longest one is only printed.
  task automatic reconfigure_under_load();
    int q;
    int s;
    int local_queue;
    longint start;
    wait_sources();
    for (int stream = 0; stream < STREAMS; stream++) begin
      auto_reserved[stream][QUEUES - 1] = 1;
      auto_reserved[stream][QUEUES - 33] = 1;
    end
    for (int round = 0; round < 2 * STREAMS; round++) begin
      s = round % STREAMS;
      if (round == 0 || round == STREAMS) begin
        stop_auto();
        for (int stream = 0; stream < STREAMS; stream++) start_auto(stream, 0, QUEUES - 1, 64, round == 0 ? 1518 : 64);
        stall_most = 0;
      end
      local_queue = round < STREAMS ? QUEUES - 1 : QUEUES - 33;
      q = s * QUEUES + local_queue;
      wait_cycles(500);

      // no packet or request of the queue left in flight
      start = cycle;
      while (model.stream_has(q) || model.fetchable(q)) begin
        @(posedge clk);
        if (cycle > start + 5000) begin
          model.error($sformatf("reconfiguration under load: queue %0d not quiet after 5000 cycles", q));
          break;
        end
      end

      stall_watch = 1;
      if (round % 2 == 0) begin
        model.configure(q, 5, 3, 32);
      end else begin
        model.post_enable(q, 0);
        model.post_enable(q, 1);
      end
      wait_applied(q);
      stall_watch = 0;
      wait_cycles(CONFIG_SETTLE + 8);
      for (int k = 0; k < 2; k++) send(s, local_queue, 600);
      if (round == STREAMS - 1 || round == 2 * STREAMS - 1)
        $display("longest held configuration: %0d cycles (cp_ready low with a transfer offered, cycle %0d, packets of %0s bytes, no bound stated)",
                 stall_most, stall_most_cycle, round < STREAMS ? "64 to 1518" : "64");
    end
    stop_auto();
    for (int stream = 0; stream < STREAMS; stream++) begin
      auto_reserved[stream][QUEUES - 1] = 0;
      auto_reserved[stream][QUEUES - 33] = 0;
    end
  endtask

  // LATENCY
  // One packet at a time per slice into cached buffers at chosen offsets.
  // Queues 0 to 47 go first, in order. Then the top 16 queues (report group 15)
  // alternate with queues 0 to 15 (group 0), so that each slice's report search
  // moves both ways across its groups.
  task automatic test_latency();
    int offsets [8];
    int lengths [6];
    int steps;
    offsets = '{0, 1, 17, 31, 32, 33, 62, 63};
    lengths = '{64, 65, 96, 128, 200, 1518};
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 48; k++) model.fixed_offset[s * QUEUES + k] = offsets[k % 8] + 64 * s;
      for (int k = 0; k < 16; k++) model.fixed_offset[s * QUEUES + QUEUES - 16 + k] = offsets[k % 8] + 64 * s;
    end
    configure_slices(0, 47, 3, 3, 8, PLACE_FIXED);
    configure_slices(QUEUES - 16, QUEUES - 1, 3, 3, 8, PLACE_FIXED);
    settle("latency set-up");
    model.measure_latency = 1;
    measure_report_path = 1;
    steps = 0;
    for (int k = 0; k < 48; k++) begin
      for (int s = 0; s < STREAMS; s++) send(s, k, lengths[k / 8]);
      latency_step();
      steps++;
    end
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < STREAMS; s++) send(s, QUEUES - 16 + k, lengths[k % 6]);
      latency_step();
      for (int s = 0; s < STREAMS; s++) send(s, k, lengths[k % 6]);
      latency_step();
      steps += 2;
    end
    model.measure_latency = 0;
    measure_report_path = 0;
    $display("FIGURE latency_cycles %0d", model.latency_max);
    $display("latency: %0d packets measured", model.latency_count);
    if (model.latency_count != steps * STREAMS) model.error($sformatf("latency measured on %0d packets, expected %0d", model.latency_count, steps * STREAMS));
    $display("report path: longest %0d cycles", path_most);
    $display("report path: %0d takes timed, longest for queue %0d, at most %0d cycles less one for each earlier request of another slice",
             path_count, path_most_queue, path_most_own);
    if (path_count != steps * STREAMS) model.error($sformatf("report path timed on %0d takes, expected %0d", path_count, steps * STREAMS));
    settle("latency end");
  endtask

  // Each packet is written and its queue's request has left before the next.
  task automatic latency_step(int limit = 200);
    longint start;
    wait_stream_written();
    start = cycle;
    while (path_start.num() != 0) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error($sformatf("report path: %0d takes without a request %0d cycles after their packets were written", path_start.num(), limit));
        path_start.delete();
        path_passed.delete();
        break;
      end
    end
    wait_cycles(4);
  endtask

  // PEAK POWER WINDOW
  task automatic test_peak();
    int order [$];
    int count;
    int pick;
    int swap;
    longint start;
    longint finish;
    if (!$value$plusargs("packets=%d", count)) count = 900;
    // Line-aligned buffers, because a beat that ends two host writes may pause its stream.
    configure_slices(0, QUEUES - 1, 4, 0, 16, PLACE_ALIGNED);
    settle("peak set-up", 60000);
    for (int s = 0; s < STREAMS; s++) begin
      order.delete();
      for (int round = 0; round < D; round++) for (int k = 0; k < QUEUES; k++) order.push_back(k);
      for (int k = order.size() - 1; k > 0; k--) begin
        pick = model.below(k + 1);
        swap = order[k];
        order[k] = order[pick];
        order[pick] = swap;
      end
      for (int k = 0; k < count && k < order.size(); k++) send(s, order[k], 64);
    end
    peak_beats = 2 * count;
    for (int s = 0; s < STREAMS; s++) stream_window_start[s] = -1;
    every_cycle_check = 1;
    wait_sources();
    wait_cycles(2);
    every_cycle_check = 0;
    start = stream_window_start[0];
    finish = stream_window_end[0];
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_window_start[s] < 0) model.error($sformatf("stream %0d never started in the peak window", s));
      if (stream_window_start[s] > start) start = stream_window_start[s];
      if (stream_window_end[s] < finish) finish = stream_window_end[s];
    end
    // the figures bound the part of the window where all four streams run
    $display("FIGURE peak_start_ns %0.1f", edge_ns(start - 1));
    $display("FIGURE peak_end_ns %0.1f", edge_ns(finish));
    settle("peak end", 30000);
  endtask

  // MINIMUM-SIZE PACKETS TO RANDOM QUEUES
  task automatic test_minsize();
    int warm;
    int window;
    real rate;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (!$value$plusargs("warm=%d", warm)) warm = 2000;
    configure_slices(0, QUEUES - 1, 6, 0, 64);
    settle("minimum-size set-up", 60000);
    for (int s = 0; s < STREAMS; s++) start_auto(s, 0, QUEUES - 1, 64, 64);
    wait_cycles(warm);
    window_start = cycle + 1;
    window_end = window_start + window;
    wait (cycle >= window_end);
    stop_auto();
    rate = gbps(window_beats, window);
    $display("FIGURE minsize_gbps %0.1f", rate);
    $display("FIGURE minsize_packets_per_cycle %0.3f", real'(window_packets) / window);
    settle("minimum-size end", 30000);
  endtask

  // BUFFERS, PAGES AND RING WRAP
  task automatic test_buffers();
    int q;
    int s;
    int bytes;
    int log_start;
    request_record_t record;

    // every buffer size, packets over several buffers
    for (int code = 0; code < 8; code++) begin
      q = (code % 4) * QUEUES + 16 + code;
      model.placement[q] = PLACE_ODD;
      model.configure(q, 6, code, 64);
    end
    // page crossings, 4 GB carries, top address bits
    for (int s2 = 0; s2 < STREAMS; s2++) begin
      model.placement[s2 * QUEUES + 40] = PLACE_PAGE;
      model.configure(s2 * QUEUES + 40, 7, 3, 128);
      model.placement[s2 * QUEUES + 41] = PLACE_CARRY;
      model.configure(s2 * QUEUES + 41, 7, 1, 128);
      model.placement[s2 * QUEUES + 42] = PLACE_HIGH;
      model.configure(s2 * QUEUES + 42, 7, 2, 128);
      model.placement[s2 * QUEUES + 43] = PLACE_ODD;
      model.configure(s2 * QUEUES + 43, 7, 0, 128);
    end
    // a ring that crosses a 4 GB boundary
    model.placement[100] = PLACE_ALIGNED;
    model.post_ring(100, 4, 3, 64'h0000_0001_FFFF_FFF0);
    model.post_doorbell(100, 16);
    model.post_enable(100, 1);
    settle("buffers set-up");

    for (int code = 0; code < 8; code++) begin
      q = (code % 4) * QUEUES + 16 + code;
      bytes = 256 << code;
      send(code % 4, 16 + code, bytes < 16383 ? bytes : 16383);
      send(code % 4, 16 + code, (bytes * 3 + 7 < 16383) ? bytes * 3 + 7 : 16383);
      send(code % 4, 16 + code, 64);
    end
    wait_stream_written();
    settle("buffer sizes");

    for (int k = 0; k < 12; k++) begin
      for (int s2 = 0; s2 < STREAMS; s2++) begin
        send(s2, 40, model.between(64, 1518));
        send(s2, 41, model.between(64, 1518));
        send(s2, 42, model.between(64, 1518));
        send(s2, 43, model.between(64, 1518));
      end
      wait_stream_written();
    end
    for (int k = 0; k < 10; k++) send(0, 100, model.between(1500, 2048));
    settle("pages and carries");

    // DR-1: more buffers than D, at the smallest size
    q = 1 * QUEUES + 60;
    model.placement[q] = PLACE_ODD;
    model.configure(q, 4, 0, 16);
    settle("more buffers than D set-up");
    send(1, 60, 256 * (D + 1));
    send(1, 60, 1518);
    settle("more buffers than D");

    // cut short: the ring runs out inside a packet
    q = 2 * QUEUES + 61;
    model.placement[q] = PLACE_ALIGNED;
    model.configure(q, 2, 0, 3);
    settle("cut short set-up");
    send(2, 61, 1000);
    settle("cut short");
    send(2, 61, 100);
    settle("empty after cut");
    model.post_doorbell(q, 6);
    settle("refill after cut");
    send(2, 61, 300);
    send(2, 61, 64);
    settle("served after refill");

    // DR-14: a request cut at the ring end
    q = 3 * QUEUES + 62;
    model.placement[q] = PLACE_ALIGNED;
    model.configure(q, 2, 3, 3);
    settle("ring wrap set-up");
    expect_requests(q, 0, 0, 2);
    send(3, 62, 100);
    send(3, 62, 100);
    settle("ring wrap first pair");
    expect_requests(q, 1, 2, 1);
    send(3, 62, 100);
    settle("ring wrap producer reached");
    if (model.requests_for(q) != 2) model.error($sformatf("ring wrap: %0d requests after the producer was reached, expected 2", model.requests_for(q)));
    model.post_doorbell(q, 7);
    settle("ring wrap doorbell");
    expect_requests(q, 2, 3, 1);
    expect_requests(q, 3, 0, 1);
    for (int k = 0; k < 4; k++) send(3, 62, 100);
    settle("ring wrap end");

    // back to back on one queue and on one state row
    q = 0 * QUEUES + 80;
    model.placement[q] = PLACE_ODD;
    model.configure(q, 4, 1, 16);
    for (int k = 0; k < 4; k++) begin
      model.placement[QUEUES + 84 + k] = PLACE_ODD;
      model.configure(QUEUES + 84 + k, 4, 1, 16);
    end
    settle("back to back set-up");
    for (int k = 0; k < D + 2; k++) send(0, 80, 64);
    for (int k = 0; k < 4; k++) send(1, 84 + k, 64);
    for (int k = 0; k < 4; k++) send(1, 84 + k, 64);
    settle("back to back");
  endtask

  // The n-th request of queue q must read ring position and count as given.
  task automatic expect_requests(int q, int nth, int want_position, int want_count);
    int seen;
    longint unsigned position;
    seen = 0;
    foreach (model.request_log[i]) begin
      if (model.request_log[i].queue != q) continue;
      if (seen == nth) begin
        position = (model.request_log[i].addr - model.ring_base[q]) / 8;
        if (position != want_position || model.request_log[i].count != want_count)
          model.error($sformatf("queue %0d request %0d read position %0d count %0d, expected position %0d count %0d",
                                q, nth, position, model.request_log[i].count, want_position, want_count));
        return;
      end
      seen++;
    end
    model.error($sformatf("queue %0d made %0d requests, expected a request number %0d", q, seen, nth));
  endtask

  // CONFIGURATION IN FLIGHT
  task automatic test_config();
    int q;
    int other;
    int requests_before;

    // packets to disabled queues are dropped and counted
    q = 0 * QUEUES + 10;
    model.post_ring(q, 3, 1);
    model.post_doorbell(q, 8);
    other = 1 * QUEUES + 11;
    model.configure(other, 3, 1, 8);
    settle("disabled set-up");
    model.post_enable(other, 0);
    model.post_enable(other, 0);
    settle("disabled twice");
    send(0, 10, 64);
    send(0, 12, 200);
    send(1, 11, 100);
    settle("disabled queues");

    // a disable of a disabled queue leaves its generation alone
    model.post_ring(other, 3, 1);
    model.post_enable(other, 0);
    model.post_doorbell(other, 4);
    model.post_enable(other, 1);
    settle("disable of a disabled queue");
    send(1, 11, 64);
    settle("served after enable");

    // DR-2: an empty ring, then a doorbell
    q = 2 * QUEUES + 20;
    model.configure(q, 3, 1, 0);
    settle("empty ring set-up");
    send(2, 20, 64);
    settle("empty ring drop");
    model.post_doorbell(q, 3);
    settle("doorbell after empty");
    send(2, 20, 64);
    send(2, 20, 700);
    settle("served after doorbell");

    // first packet right after enable waits for its descriptors
    q = 3 * QUEUES + 30;
    model.post_ring(q, 3, 3);
    model.post_doorbell(q, 4);
    wait_config_sent();
    model.post_enable(q, 1);
    wait_config_sent();
    wait_cycles(CONFIG_SETTLE + 8);
    send(3, 30, 1000);
    settle("first packet after enable");

    // DR-4 a: the stale completion lands after the new ring was enabled empty
    q = 0 * QUEUES + 40;
    model.configure(q, 3, 1, 8);
    settle("stale completion set-up");
    model.delay_plan[q].push_back(1500);
    send(0, 40, 64);
    wait_request(q, 2);
    model.post_enable(q, 0);
    model.post_ring(q, 4, 2);
    model.post_enable(q, 1);
    settle("stale completion after enable", 10000);
    send(0, 40, 64);
    settle("stale completion drop");
    model.post_doorbell(q, 5);
    settle("stale completion refill");
    send(0, 40, 64);
    send(0, 40, 1500);
    settle("stale completion served");

    // DR-4 b: the stale completion lands while the new ring's reads are outstanding
    q = 1 * QUEUES + 41;
    model.configure(q, 3, 1, 8);
    settle("stale while reading set-up");
    model.delay_plan[q].push_back(600);
    send(1, 41, 64);
    wait_request(q, 2);
    model.delay_plan[q].push_back(1200);
    model.delay_plan[q].push_back(1200);
    model.post_enable(q, 0);
    model.post_ring(q, 3, 1);
    model.post_doorbell(q, 6);
    model.post_enable(q, 1);
    wait_config_sent();
    wait_cycles(CONFIG_SETTLE + 8);
    send(1, 41, 64);
    send(1, 41, 64);
    settle("stale while reading", 10000);

    // DR-4 c: the stale completion lands while the queue is disabled
    q = 2 * QUEUES + 42;
    model.configure(q, 3, 1, 8);
    settle("stale while disabled set-up");
    model.delay_plan[q].push_back(400);
    send(2, 42, 64);
    wait_request(q, 2);
    model.post_enable(q, 0);
    model.post_ring(q, 3, 1);
    settle("stale while disabled", 10000);
    model.post_doorbell(q, 4);
    model.post_enable(q, 1);
    settle("stale while disabled enable");
    send(2, 42, 64);
    send(2, 42, 64);
    send(2, 42, 64);
    settle("stale while disabled served");

    stale_after_wrap();
    stale_in_every_generation();

    // doorbells back to back, on one queue and on both queues of a ring-index row
    q = 1 * QUEUES + 60;
    model.configure(q, 4, 1, 0);
    model.configure(q + 1, 4, 1, 0);
    settle("back-to-back doorbells set-up");
    model.post_doorbell(q, 1);
    model.post_doorbell(q + 1, 1);
    model.post_doorbell(q, 2);
    model.post_doorbell(q + 1, 2);
    settle("back-to-back doorbells");
    for (int k = 0; k < 3; k++) begin
      send(1, 60, 64);
      send(1, 61, 64);
    end
    settle("back-to-back doorbells served");

    // enabled again without a ring, with fetch at an odd index: the descriptors
    // cached before the disable are skipped and the next slot restarts at 0
    q = 0 * QUEUES + 70;
    model.configure(q, 3, 1, 3);
    settle("enable again set-up");
    send(0, 70, 64);
    settle("enable again odd fetch");
    model.post_enable(q, 0);
    settle("enable again disabled");
    model.post_enable(q, 1);
    settle("enable again empty");
    send(0, 70, 64);
    settle("enable again drop");
    model.post_doorbell(q, 7);
    settle("enable again refill");
    for (int k = 0; k < 4; k++) send(0, 70, 64);
    settle("enable again served");

    // a report still on its way when the queue is enabled again must not add to
    // the new credit, so the top never reads more than D ahead
    q = 2 * QUEUES + 71;
    model.configure(q, 7, 1, 128);
    settle("late report set-up");
    for (int gap = 0; gap < 12; gap++) begin
      send(2, 71, 64);
      wait_stream_written();
      wait_cycles(gap);
      model.post_enable(q, 0);
      model.post_enable(q, 1);
      wait_config_sent();
      wait_cycles(CONFIG_SETTLE + 8);
    end
    settle("late reports");
    for (int k = 0; k < 3; k++) send(2, 71, 64);
    settle("late reports served");

    // unknown operations and a second enable change nothing
    q = 3 * QUEUES + 50;
    model.configure(q, 3, 1, 8);
    settle("no-effect set-up");
    requests_before = model.requests_for(q);
    model.post_config(0, q, 64'h1234_5678_9ABC_DEF0, 0, 0, 16'hFFFF);
    model.post_config(4, q, 64'h1234_5678_9ABC_DEF0, 0, 0, 16'hFFFF);
    model.post_config(15, q, 64'h1234_5678_9ABC_DEF0, 0, 0, 16'hFFFF);
    model.post_enable(q, 1);
    settle("no-effect operations");
    if (model.requests_for(q) != requests_before) model.error("an operation without effect caused a descriptor request");
    for (int k = 0; k < 5; k++) send(3, 50, 200);
    settle("no-effect served");

    // One descriptor posted below a credit of D: the request reaches the producer, and
    // the look that follows it marks slot 1 empty with no report or doorbell. Aligned
    // buffers keep every beat to one write, so the stream has no reason to pause.
    q = 3 * QUEUES + 80;
    model.placement[q] = PLACE_ALIGNED;
    model.configure(q, 3, 0, 1);
    settle("slot past the producer set-up");
    if (model.requests_for(q) != 1) model.error($sformatf("queue %0d made %0d requests for one posted descriptor, expected 1", q, model.requests_for(q)));
    pause_cycles = 0;
    pause_stream = 3;
    send(3, 80, 300);
    wait_stream_written(UNCOVERED_LIMIT);
    pause_stream = -1;
    if (pause_cycles != 0)
      model.error($sformatf("queue %0d: the packet paused %0d cycles on a slot past the producer", q, pause_cycles));
    settle("slot past the producer cut short");
    send(3, 80, 64);
    settle("slot past the producer drop");
    if (model.requests_for(q) != 1) model.error($sformatf("queue %0d made %0d requests before its next doorbell, expected 1", q, model.requests_for(q)));
    model.post_doorbell(q, 5);
    settle("slot past the producer doorbell");
    if (model.requests_for(q) < 2) model.error($sformatf("queue %0d made no request after its doorbell", q));
    for (int k = 0; k < 3; k++) send(3, 80, 200);
    settle("slot past the producer served");

    config_held_for_flush();
  endtask

  // CR-5.2: CONFIGURATION HELD FOR THE FLUSH REPORT
  // An enable of a disabled queue and a ring packet with a new base and a
  // smaller ring go back to back, so the ring packet is held until the
  // enable's flush report. The held packet changes nothing, so a request
  // that the enable makes meanwhile must still read the old ring, and the
  // scoreboard accepts it as a late request for as long as the hold lasts.
  // A doorbell and a second enable follow, and configurations of the other
  // queue of the ring-index row and of another slice come right behind. The
  // new ring must then be read exactly once from its start, and the tag must
  // carry the generation of two ring packets, one more than a held op issued
  // twice would give under the released rule. Under the newer rule a second
  // issue would not move the generation, and only the single read of the new
  // ring shows it. Packets that wrap the new ring must use its buffers in
  // ring order.
  task automatic config_held_for_flush();
    int q;
    int partner;
    int other;
    int taken_before;
    int new_ring;
    longint start;
    string where;
    where = "configuration held for the flush report";
    q = QUEUES + 90;
    partner = q + 1;
    other = 2 * QUEUES + 90;
    model.placement[q] = PLACE_ALIGNED;
    model.post_ring(q, 3, 1);
    model.post_doorbell(q, 4);
    settle("held ring set-up");

    config_wait_most = 0;
    model.late_window = 2000;
    taken_before = model.config_total;
    model.post_enable(q, 1);
    model.post_ring(q, 2, 0);
    model.post_doorbell(q, 3);
    model.post_enable(q, 1);
    model.configure(partner, 3, 1, 8);
    model.configure(other, 3, 1, 8);
    start = cycle;
    while (model.config_total < taken_before + 10) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        model.error($sformatf("%s: %0d of 10 configuration packets taken after 2000 cycles", where, model.config_total - taken_before));
        break;
      end
    end
    wait_applied(q);
    wait_applied(other);
    if (config_wait_most == 0) model.error($sformatf("%s: no packet waited behind the held ring packet", where));
    $display("%s: configuration packets waited up to %0d cycles at the head of the stream", where, config_wait_most);
    settle("held ring applied");
    model.late_window = LATE_WINDOW;
    new_ring = 0;
    foreach (model.request_log[i]) begin
      if (model.request_log[i].queue != q || model.request_log[i].addr < model.ring_base[q] || model.request_log[i].addr >= model.ring_base[q] + 32)
        continue;
      new_ring++;
      if (model.request_log[i].addr != model.ring_base[q] || model.request_log[i].count != D)
        model.error($sformatf("%s: the new ring's first request read position %0d count %0d, expected position 0 count %0d", where,
                              (model.request_log[i].addr - model.ring_base[q]) / 8, model.request_log[i].count, D));
    end
    if (new_ring != 1) model.error($sformatf("%s: %0d requests read the new ring before its first packet, expected 1", where, new_ring));
    $display("%s: queue %0d made %0d requests, %0d of them on the new ring", where, q, model.requests_for(q), new_ring);

    // the new ring wraps after four entries
    for (int k = 0; k < 3; k++) send(1, 90, 200);
    settle("held ring first packets");
    model.post_doorbell(q, 7);
    settle("held ring refill");
    for (int k = 0; k < 4; k++) send(1, 90, 200);
    for (int k = 0; k < 3; k++) send(1, 91, 300);
    for (int k = 0; k < 3; k++) send(2, 90, 300);
    settle("held ring served");
  endtask

  // STALE COMPLETION AFTER SIXTEEN GENERATIONS
  // The host holds the refill read of queue 299 while sixteen ring packets,
  // each with its enable, bring the 4-bit generation back to the one in the
  // read's tag. Each of the first fifteen rings gets one descriptor, because
  // a ring packet moves the generation only after a read at it. The last ring
  // gets four, and its first read has the held read's generation and first
  // slot. The held completion goes back first, so the top alone can tell it
  // from the new one. The block may keep a new read back until the held one
  // returns, so the host waits for each only HOLD_WAIT cycles.
  task automatic stale_after_wrap();
    int q;
    int made_before;
    int returned_at;
    bit made;
    string where;
    where = "stale completion after sixteen generations";
    q = 299;
    returned_at = 0;
    model.placement[q] = PLACE_ALIGNED;
    model.completion_delay[q] = 16;
    model.configure(q, 4, 0, 16);
    settle("generation wrap set-up");
    model.delay_plan[q].push_back(HOLD_DELAY);
    send(0, q, 100);
    wait_request(q, 2);
    model.delay_plan[q].delete();
    if (model.held_count(q, cycle) != 1) model.error($sformatf("%s: %0d refill reads held, expected 1", where, model.held_count(q, cycle)));

    // one read in each of the first fifteen rings
    for (int ring = 1; ring < 16; ring++) begin
      made_before = model.requests_for(q);
      model.post_ring(q, 2, 0);
      model.post_enable(q, 1);
      model.post_doorbell(q, 1);
      wait_posted_sent();
      request_within(q, made_before + 1, HOLD_WAIT, made);
      if (!made && model.held_count(q, cycle) != 0) begin
        returned_at = ring;
        model.release_held(q, cycle, 0, 0, 0);
        request_within(q, made_before + 1, LOOK_LIMIT, made);
      end
      if (!made) begin
        model.error($sformatf("%s: ring %0d made no read", where, ring));
        break;
      end
    end
    if (returned_at != 0) $display("%s: the read of ring %0d waited until the held one returned", where, returned_at);

    model.post_ring(q, 2, 0);
    model.post_enable(q, 1);
    model.post_doorbell(q, 4);
    made_before = model.requests_for(q);
    wait_posted_sent();
    request_within(q, made_before + 1, HOLD_WAIT, made);
    if (returned_at != 0) $display("%s: the held read had returned before the last ring", where);
    else if (made) $display("%s: the new ring's first read left before the held one returned", where);
    else $display("%s: the new ring's first read waited until the held one returned", where);
    model.release_held(q, cycle, 0, 0, 0);
    settle("generation wrap, held read returned");
    for (int k = 0; k < 4; k++) send(0, q, 100);
    settle("generation wrap served");
    model.completion_delay[q] = COMPLETION_DELAY;
  endtask

  // A READ HELD IN EVERY GENERATION
  // Seventeen rings of four descriptors follow each other on queue 299 of
  // slice 1. Two packets take the first two buffers of each, and its refill
  // read is held. After the last ring the held reads go back a few cycles
  // apart, those of old rings in a shuffled order and then the last ring's
  // own, and two more packets take its last two buffers. A read that waits
  // for the held ones ends the run if it still has not come LOOK_LIMIT
  // cycles after they went back. All the while, packets to 32 queues of each
  // other slice keep reads out at the host, so that the reads never go quiet
  // by themselves and the held queue's requests resume only through a drain.
  task automatic stale_in_every_generation();
    int q;
    int made_before;
    int held_most;
    int returned_before;
    int returned;
    string where;
    where = "a read held in every generation";
    q = QUEUES + 299;
    model.placement[q] = PLACE_ALIGNED;
    model.completion_delay[q] = 16;
    held_most = 0;
    returned_before = held_returns;
    for (int s = 0; s < STREAMS; s++) if (s != 1) post_rings(s * QUEUES + 400, s * QUEUES + 431, 5, 3, 24, PLACE_MIXED);
    for (int s = 0; s < STREAMS; s++) if (s != 1) for (int k = 400; k <= 431; k++) model.post_enable(s * QUEUES + k, 1);
    settle("every generation, other queues set-up");
    replenish_low = 400;
    replenish_high = 431;
    replenish = 1;
    for (int s = 0; s < STREAMS; s++) if (s != 1) start_auto(s, 400, 431, 64, 512, 30);
    for (int ring = 0; ring <= 16; ring++) begin
      made_before = model.requests_for(q);
      model.post_ring(q, 2, 0);
      model.post_doorbell(q, 4);
      model.post_enable(q, 1);
      await_request(q, made_before + 1, where);
      wait_fills(q, 0, D, where);

      made_before = model.requests_for(q);
      model.delay_plan[q].push_back(HOLD_DELAY);
      for (int k = 0; k < D; k++) send(1, 299, 100);
      wait_stream_written_on(1);
      await_request(q, made_before + 1, where);
      model.delay_plan[q].delete();
      if (model.held_count(q, cycle) > held_most) held_most = model.held_count(q, cycle);
    end
    $display("%s: up to %0d reads held at once, %0d returned early for a read that waited", where, held_most, held_returns - returned_before);
    stop_auto();
    replenish = 0;
    returned = model.held_count(q, cycle);
    model.release_held(q, cycle, 5, 1, 1);
    settle("every generation, held reads returned");
    for (int k = 0; k < D; k++) send(1, 299, 100);
    settle("every generation served");
    $display("%s: %0d held reads returned at the end, every packet written to its own ring's buffers", where, returned);
    model.completion_delay[q] = COMPLETION_DELAY;
  endtask

  // Waits up to limit cycles for the queue's request number count.
  task automatic request_within(int q, int count, int limit, output bit made);
    longint start;
    start = cycle;
    while (model.requests_for(q) < count && cycle < start + limit) @(posedge clk);
    made = model.requests_for(q) >= count;
  endtask

  // A read that does not come within HOLD_WAIT cycles may wait for the
  // queue's held ones, which then go back in a shuffled order.
  task automatic await_request(int q, int count, string where);
    bit made;
    request_within(q, count, HOLD_WAIT, made);
    if (!made) begin
      held_returns += model.held_count(q, cycle);
      if (model.held_count(q, cycle) != 0) model.release_held(q, cycle, 5, 1, 0);
      request_within(q, count, LOOK_LIMIT, made);
    end
    if (!made) model.error($sformatf("%s: queue %0d made no request number %0d", where, q, count));
  endtask

  // The fills of the present ring's first indices have settled.
  task automatic wait_fills(int q, int unsigned first, int count, string where, int limit = 3000);
    longint unsigned key;
    longint start;
    bit landed;
    start = cycle;
    landed = 0;
    while (!landed) begin
      @(posedge clk);
      landed = cycle >= model.settle_cycle[q];
      for (int k = 0; k < count; k++) begin
        key = descriptor_key(q, model.epoch[q], first + k);
        if (!model.delivered_at.exists(key) || model.delivered_at[key] + FILL_SETTLE > cycle) landed = 0;
      end
      if (cycle > start + limit) begin
        model.error($sformatf("%s: queue %0d has no fills for indices %0d to %0d after %0d cycles", where, q, first, first + count - 1, limit));
        return;
      end
    end
  endtask

  task automatic wait_request(int q, int count, int limit = 5000);
    longint start;
    start = cycle;
    while (model.requests_for(q) < count) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error($sformatf("queue %0d made no request number %0d", q, count));
        return;
      end
    end
    wait_cycles(2);
  endtask

  // CONFIGURATION BEHIND AN OPEN FLUSH REPORT
  // A queue is enabled again (E1) under load and takes a buffer. It is then
  // disabled and enabled again, or given a new ring, while the slice may still
  // hold its qr_flush report for E1. The queue is the last member of its report
  // group and minimum-size traffic keeps the members below it pending, so that
  // report leaves late. If it closes the ignore window of the later
  // configuration, the credit check of the scoreboard fails.
  task automatic test_reconfig();
    int q;
    int s;
    int local_queue;
    int unsigned first;

    for (int k = 0; k < 64; k++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        q = stream * QUEUES + k;
        model.completion_delay[q] = 8;
        if (k % 32 == 31) begin
          auto_reserved[stream][k] = 1;
          model.completion_delay[q] = 4;
          post_rings(q, q, 7, 0, 120);
        end else begin
          post_rings(q, q, 6, 0, 48);
        end
      end
    end
    for (int k = 0; k < 64; k++) for (int stream = 0; stream < STREAMS; stream++) model.post_enable(stream * QUEUES + k, 1);
    settle("reconfig set-up", 40000);
    replenish_low = 0;
    replenish_high = 63;
    replenish = 1;

    for (int round = 0; round < 2 * STREAMS; round++) begin
      s = round % STREAMS;
      local_queue = round < STREAMS ? 31 : 63;
      q = s * QUEUES + local_queue;
      stop_auto();
      start_auto(s, 0, 63, 64, 64);
      wait_cycles(400);

      // enabled and consuming, then enabled again
      flood_stream = s;
      first = model.consume[q];
      send(s, local_queue, 64);
      wait_taken(q, first);
      model.post_enable(q, 0);
      model.post_enable(q, 1);
      wait_applied(q);

      // one buffer taken under the new enable, the packet waiting for its fill
      first = model.consume[q];
      wait_cycles(CONFIG_SETTLE);
      send(s, local_queue, 64);
      wait_taken(q, first);

      // disable and enable, or a new ring, right behind the take
      if (round % 2 == 0) begin
        model.post_enable(q, 0);
        model.post_enable(q, 1);
      end else begin
        model.post_ring(q, 7, 0);
        model.post_doorbell(q, 120);
        model.post_enable(q, 1);
      end
      config_wait_most = 0;
      wait_applied(q);
      flood_stream = -1;
      $display("reconfig round %0d queue %0d: configuration packets waited up to %0d cycles at the head of the stream", round, q, config_wait_most);
      wait_cycles(CONFIG_SETTLE + 8);

      // the queue works normally again
      for (int k = 0; k < 3; k++) send(s, local_queue, 64);
    end

    stop_auto();
    replenish = 0;
    settle("reconfig", 40000);
    for (int round = 0; round < 2 * STREAMS; round++) begin
      s = round % STREAMS;
      local_queue = round < STREAMS ? 31 : 63;
      for (int k = 0; k < 2 * D + 1; k++) send(s, local_queue, 200);
    end
    settle("reconfig served");
    for (int stream = 0; stream < STREAMS; stream++) begin
      auto_reserved[stream][31] = 0;
      auto_reserved[stream][63] = 0;
    end
  endtask

  // Configuration packets posted so far have been transferred, while the
  // doorbells posted after them may still wait.
  // A ring or enable packet can be held at the head of the completion stage
  // until its queue's flush report, and the stage still takes one packet
  // behind it. Two packets without effect are sent after it, and the transfer
  // of the second shows that it has been applied, so the queue's settling
  // time is counted from there.
  task automatic wait_applied(int q);
    wait_posted_sent();
    model.post_config(0, q, 0, 0, 0, 0);
    model.post_config(0, q, 0, 0, 0, 0);
    wait_posted_sent();
    model.settle_cycle[q] = cycle + CONFIG_SETTLE;
  endtask

  task automatic wait_posted_sent(int limit = 20000);
    int target;
    longint start;
    target = model.config_total + model.config_queue.size() + (model.cp_busy && model.cp_is_config ? 1 : 0);
    start = cycle;
    while (model.config_total < target) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        model.error("configuration packets not accepted in time");
        return;
      end
    end
  endtask

  // The queue's next packet has been taken at the top's port and written. Its
  // first beat can wait in the slice behind a paused stream, and only its host
  // writes show that the slice has taken its buffer.
  task automatic wait_taken(int q, int unsigned first, int limit = 5000);
    longint start;
    bit written;
    start = cycle;
    written = 0;
    while (!written) begin
      @(posedge clk);
      written = model.consume[q] != first;
      foreach (model.expected[q / QUEUES][i]) if (model.expected[q / QUEUES][i].queue == q && !model.expected[q / QUEUES][i].dropped) written = 0;
      if (cycle > start + limit) begin
        model.error($sformatf("queue %0d: packet not written within %0d cycles", q, limit));
        return;
      end
    end
  endtask

  // COMPLETIONS OUT OF ORDER
  task automatic test_order();
    int q;
    q = 1 * QUEUES + 7;
    model.configure(q, 3, 1, 0);
    settle("out of order set-up");
    model.delay_plan[q].push_back(900);
    model.delay_plan[q].push_back(300);
    model.post_doorbell(q, 1);
    wait_request(q, 1);
    model.post_doorbell(q, 2);
    wait_request(q, 2);
    settle("out of order fills", 5000);
    send(1, 7, 64);
    send(1, 7, 64);
    settle("out of order use");

    // random return order over many queues, with packets over several buffers
    configure_slices(64, 95, 6, 1, 32);
    settle("random order set-up");
    replenish_low = 64;
    replenish_high = 95;
    replenish = 1;
    model.delay_low = 20;
    model.delay_high = 700;
    model.cp_idle_percent = 10;
    for (int s = 0; s < STREAMS; s++) start_auto(s, 64, 95, 64, 1518, 20);
    wait_cycles(4000);
    stop_auto();
    replenish = 0;
    settle("random order", 20000);
    model.delay_high = 0;
    model.cp_idle_percent = 0;

    wrong_counts();
  endtask

  // COMPLETION COUNTS THAT DIFFER FROM THE REQUEST'S
  // Queues 337 and 338 of every slice have both slots cached, and two packets
  // each take them. The refill read of queue 337 comes back one descriptor
  // short in slice 0 and with none in the others, that of queue 338 with one
  // to five more than asked for. The fills of those queues are undefined from
  // then on, so their packets are not checked, but every stream must keep
  // taking beats under packets to them and to other queues of their slices.
  task automatic wrong_counts();
    int q;
    int longer [STREAMS];
    int unchecked;
    bit landed;
    longint start;
    longer = '{1, 2, 5, 3};
    configure_slices(334, 338, 6, 0, 64, PLACE_ALIGNED);
    settle("wrong counts set-up");
    for (int s = 0; s < STREAMS; s++) begin
      q = s * QUEUES + 337;
      model.wrong_index[q] = D;
      model.wrong_delta[q] = s == 0 ? -1 : -7;
      model.wrong_index[q + 1] = D;
      model.wrong_delta[q + 1] = longer[s];
      for (int k = 0; k < D; k++) begin
        send(s, 337, 100);
        send(s, 338, 100);
      end
    end
    wait_stream_written();

    // both wrong completions of every slice delivered
    start = cycle;
    landed = 0;
    while (!landed) begin
      @(posedge clk);
      landed = 1;
      for (int s = 0; s < STREAMS; s++) begin
        for (q = s * QUEUES + 337; q <= s * QUEUES + 338; q++) if (!model.undefined[q] || model.outstanding_for(q) != 0) landed = 0;
      end
      if (cycle > start + 5000) begin
        model.error("wrong counts: the refill reads were not answered within 5000 cycles");
        break;
      end
    end

    for (int s = 0; s < STREAMS; s++) progress_wait[s] = 0;
    progress_limit = PROGRESS_LIMIT;
    for (int s = 0; s < STREAMS; s++) start_auto(s, 334, 338, 64, 600);
    wait_cycles(1000);
    stop_auto();
    wait_sources();
    progress_limit = 0;
    settle("wrong counts", 20000);
    unchecked = 0;
    for (int s = 0; s < STREAMS; s++) unchecked += model.drop_slack[s];
    $display("wrong counts: %0d packets to queues with undefined fills, every stream moved within %0d cycles", unchecked, PROGRESS_LIMIT);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int row_queue;
    // a bulk set-up with every enable held
    configure_slices(0, 63, 7, 1, 48, PLACE_MIXED, 1);
    settle("backpressure set-up", 40000);
    replenish_low = 0;
    replenish_high = 63;
    replenish = 1;

    // random readiness on every side
    for (int s = 0; s < STREAMS; s++) begin
      hw_ready_percent[s] = 40 + 15 * s;
      start_auto(s, 0, 63, 64, 1518, 10, 20);
    end
    dr_ready_percent = 30;
    model.cp_idle_percent = 30;
    wait_cycles(3000);
    stop_auto();
    wait_sources();
    replenish = 0;
    for (int s = 0; s < STREAMS; s++) hw_ready_percent[s] = 100;
    dr_ready_percent = 100;
    model.cp_idle_percent = 0;
    settle("random readiness");

    // long stalls of every ready
    for (int s = 0; s < STREAMS; s++) begin
      hw_hold[s] = 1;
      start_auto(s, 0, 63, 64, 1518);
    end
    dr_hold = 1;
    wait_cycles(3000);
    stop_auto();
    for (int s = 0; s < STREAMS; s++) hw_hold[s] = 0;
    wait_cycles(1500);
    dr_hold = 0;
    settle("long stalls");

    // Deep take queue: short packets queue up behind held host writes. The
    // set-up goes back to back, because with its buffer placements several
    // takes of slice 3 are resolved before the oldest leaves.
    configure_slices(300, 331, 6, 0, 64, PLACE_MIXED, 1);
    settle("deep take queue set-up");
    for (int burst = 3; burst <= 10; burst++) begin
      for (int s = 0; s < STREAMS; s++) begin
        hw_hold[s] = 1;
        for (int k = 0; k < burst; k++) send(s, model.between(300, 331), 64);
      end
      wait_cycles(model.between(40, 80));
      for (int s = 0; s < STREAMS; s++) hw_hold[s] = 0;
      wait_stream_written();
    end
    settle("deep take queue");

    // DR-15: dr_ready held low with doorbells for both queues of one ring-index
    // row, while completions for earlier reads keep arriving. The host takes no
    // new read until its tags come back.
    row_queue = 2 * QUEUES + 200;
    model.configure(row_queue, 4, 1, 0);
    model.configure(row_queue + 1, 4, 1, 0);
    settle("row doorbell set-up");
    for (int k = 0; k < ALL_QUEUES; k++) model.completion_delay[k] = 800;
    for (int s = 0; s < STREAMS; s++) for (int k = 0; k < 6; k++) send(s, k, 64);
    wait_sources();
    wait_cycles(100);
    model.tag_limit = model.outstanding.size();
    dr_hold = 1;
    if (model.tag_limit == 0) model.error("row doorbell test: no reads outstanding");
    for (int s = 0; s < STREAMS; s++) for (int k = 6; k < 12; k++) send(s, k, 64);
    wait_sources();
    wait_cycles(200);
    model.post_doorbell(row_queue, 1);
    model.post_doorbell(row_queue + 1, 1);
    wait_cycles(50);
    model.post_doorbell(row_queue, 2);
    model.post_doorbell(row_queue + 1, 2);
    wait_cycles(2500);
    if (model.outstanding.size() != 0 || model.config_queue.size() != 0 || model.cp_busy)
      model.error($sformatf("completion stream blocked while dr_ready was low (%0d completions waiting)", model.outstanding.size()));
    for (int k = 0; k < ALL_QUEUES; k++) model.completion_delay[k] = COMPLETION_DELAY;
    dr_hold = 0;
    settle("row doorbells with dr_ready low", 20000);
    model.tag_limit = 0;
    model.post_doorbell(row_queue, 6);
    model.post_doorbell(row_queue + 1, 6);
    settle("row queues refilled");
    for (int k = 0; k < 4; k++) begin
      send(2, 200, 64);
      send(2, 201, 64);
    end
    settle("row queues served");
  endtask

  // CORE RESET
  task automatic test_reset();
    int q;
    configure_slices(0, 63, 5, 1, 32);
    settle("reset set-up", 40000);

    // in mid-traffic with reads outstanding
    for (int k = 0; k < ALL_QUEUES; k++) model.completion_delay[k] = 600;
    for (int s = 0; s < STREAMS; s++) start_auto(s, 0, 63, 64, 1518);
    wait_cycles(1500);
    if (model.outstanding.size() == 0) model.error("reset test: no reads outstanding before the reset");
    assert_reset(0.63);
    for (int k = 0; k < ALL_QUEUES; k++) model.completion_delay[k] = COMPLETION_DELAY;
    wait_cycles(5);
    send(0, 5, 64);
    send(2, 9, 300);
    model.post_ring(7, 3, 1);
    wait_cycles(7);
    release_reset();
    wait_readys("reset in traffic");
    wait_cycles(2);
    check_first_transfer(0, "reset in traffic");
    check_first_transfer(2, "reset in traffic");
    check_first_transfer(SLICES, "reset in traffic");
    model.post_doorbell(7, 4);
    model.post_enable(7, 1);
    settle("after reset in traffic");
    send(0, 7, 64);
    send(0, 7, 900);
    configure_slices(64, 95, 5, 1, 32);
    settle("reconfigured after reset");
    for (int s = 0; s < STREAMS; s++) start_auto(s, 64, 95, 64, 1518);
    wait_cycles(1500);
    stop_auto();
    settle("traffic after reset");

    // DR-12: reset under long host-write backpressure
    for (int s = 0; s < STREAMS; s++) begin
      hw_hold[s] = 1;
      start_auto(s, 64, 95, 64, 1518);
    end
    wait_cycles(1500);
    assert_reset(0.21);
    wait_cycles(6);
    release_reset();
    wait_readys("reset under backpressure");
    wait_cycles(100);
    for (int s = 0; s < STREAMS; s++) hw_hold[s] = 0;
    wait_cycles(300);
    q = 3 * QUEUES + 9;
    model.configure(q, 3, 1, 8);
    configure_slices(100, 115, 5, 1, 32);
    settle("after reset under backpressure");
    for (int s = 0; s < STREAMS; s++) start_auto(s, 100, 115, 64, 1518);
    wait_cycles(1000);
    stop_auto();
    send(3, 9, 64);
    settle("traffic after reset under backpressure");

    reset_during_hold();
    reset_under_offers();
  endtask

  // RESETS UNDER OFFERED TRANSFERS
  // rst_n falls 1 to 499 ps before an edge while every payload stream and
  // the completion stream offer a transfer, and the offers stay up for the
  // first edges of the reset. A ready still high at such an edge would make
  // a transfer there, which the watch of the readys in reset reports. The
  // fall comes in a cycle with every ready high where one is found. Only the
  // first round has configured queues, and later ones send packets that are
  // dropped, which keeps the readys up.
  task automatic reset_under_offers();
    int lead_ps;
    int tries;
    configure_slices(140, 141, 4, 1, 16);
    settle("offers at a reset set-up");
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < STREAMS; s++) start_auto(s, 140, 141, 64, 1518);
      wait_cycles(model.between(20, 120));

      lead_ps = model.between(1, 499);
      tries = 0;
      do begin
        if (model.config_queue.size() < 2) model.post_config(0, 140, 0, 0, 0, 0);
        @(posedge clk);
        #(period_ns - 0.001 * lead_ps);
        tries++;
      end while ((pl_valid !== '1 || cp_valid !== 1'b1 || ({cp_ready, pl_ready} !== '1 && tries < 64)) && tries < 200);
      if (tries == 200) model.error($sformatf("reset under offers: offers %b never all up", {cp_valid, pl_valid}));
      rst_n = 1'b0;
      $display("reset under offers %0d: rst_n fell %0d ps before an edge with offers %b and readys %b", round, lead_ps,
               {cp_valid, pl_valid}, {cp_ready, pl_ready});

      wait_cycles(model.between(2, 6));
      withdraw_offers();
      wait_cycles(2);
      release_reset();
      wait_readys("reset under offers");
    end
    configure_slices(140, 141, 4, 1, 16);
    settle("after the resets under offers set-up");
    for (int s = 0; s < STREAMS; s++) for (int k = 0; k < 3; k++) send(s, 140 + k % 2, 300);
    settle("after the resets under offers");
  endtask

  // CR-5.5: CORE RESET WHILE A PACKET IS HELD
  // A ring packet, a doorbell and an enable of one queue go back to back, and
  // rst_n falls once the enable holds the stream. The held enable is lost
  // with the queue state, so after the reset a doorbell alone must not make
  // the queue fetch, and a packet to it is dropped. A new configuration then
  // counts its generation from 0 again, which the request tags show.
  task automatic reset_during_hold();
    int q;
    int taken_before;
    longint start;
    bit held;
    string where;
    where = "core reset during a hold";
    q = 120;
    taken_before = model.config_total;
    model.post_ring(q, 3, 1);
    model.post_doorbell(q, 4);
    model.post_enable(q, 1);
    model.post_config(0, q, 0, 0, 0, 0);
    model.post_config(0, q, 0, 0, 0, 0);
    start = cycle;
    held = 0;
    while (!held) begin
      @(posedge clk);
      held = model.config_total >= taken_before + 4 && config_wait >= 8;
      if (model.config_total == taken_before + 5 || cycle > start + 500) break;
    end
    if (!held) model.error($sformatf("%s: the enable never held the stream (%0d of 5 packets taken)", where, model.config_total - taken_before));
    assert_reset(0.5);
    wait_cycles(8);
    release_reset();
    wait_readys(where);

    // the held enable and the ring are gone
    model.post_config(CONFIG_DOORBELL, q, 0, 0, 0, 4);
    settle("doorbell after a reset during a hold");
    if (model.requests_for(q) != 0) model.error($sformatf("%s: queue %0d fetched after the reset, so the held enable survived it", where, q));
    send(0, q, 64);
    settle("packet after a reset during a hold");

    // normal operation from a new configuration
    model.configure(q, 3, 1, 8);
    configure_slices(130, 137, 4, 1, 16);
    settle("configured after a reset during a hold");
    for (int k = 0; k < 4; k++) send(0, q, 300);
    for (int s = 0; s < STREAMS; s++) start_auto(s, 130, 137, 64, 1518);
    wait_cycles(800);
    stop_auto();
    settle("traffic after a reset during a hold");
  endtask

  // BIST
  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] value;

    // identification, bypass and instruction capture
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_dr(8, 64'h00A5, value);
    if (value[7:0] !== 8'h4A) model.error($sformatf("BYPASS returned %h for a5, expected 4a", value[7:0]));
    check_idcode("after IDCODE instruction", 1);

    // BIST waits for outstanding reads
    configure_slices(0, 31, 4, 1, 16);
    settle("BIST set-up");
    for (int s = 0; s < STREAMS; s++) start_auto(s, 0, 31, 64, 600);
    wait_cycles(400);
    stop_auto();
    wait_sources();
    model.hold_completions = 1;
    wait_cycles(40);
    if (model.outstanding.size() == 0) model.error("BIST test: no reads outstanding at the start");
    bist_start(1);
    wait_cycles(1500);
    if (bist_watch != 1) model.error("readys fell for BIST before the outstanding reads completed");
    if (last_request_cycle > bist_armed_cycle + 16) model.error("descriptor request after BIST was started");
    // the first transfers after BIST: a packet and a configuration packet wait on the readys
    model.hold_completions = 0;
    wait (bist_watch == 2);
    send(1, 3, 64);
    model.post_ring(9, 3, 1);
    bist_finish("BIST with reads outstanding");
    wait_cycles(4);
    check_first_transfer(1, "after BIST");
    check_first_transfer(SLICES, "after BIST");
    $display("BIST held the readys low for %0d cycles", bist_rise_cycle - bist_quiet_cycle);

    // traffic resumes on a new configuration
    model.post_doorbell(9, 4);
    model.post_enable(9, 1);
    configure_slices(32, 63, 4, 1, 16);
    settle("after BIST");
    send(0, 9, 64);
    for (int s = 0; s < STREAMS; s++) start_auto(s, 32, 63, 64, 1518);
    wait_cycles(1000);
    stop_auto();
    settle("traffic after BIST");
    check_idcode("after BIST", 1);

    bist_during_hold();
    report_across_bist();
  endtask

  // CR-5.1: BIST DURING A HOLD
  // A ring packet, a doorbell and an enable of one queue go back to back, and
  // the enable is held until the ring packet's flush report. The start bit is
  // written 4 to 20 cycles after the packets are offered. BIST must still run
  // to its end, because the report registers stay open until the run and the
  // held enable is applied first. Two packets without effect follow the
  // enable. When the second one is still waiting as the readys fall, BIST was
  // started while the enable held the stream.
  task automatic bist_during_hold();
    int offsets [3];
    int q;
    int taken_before;
    int hits;
    string where;
    offsets = '{20, 12, 4};
    hits = 0;
    for (int k = 0; k < 3; k++) begin
      q = 100 + k;
      where = $sformatf("BIST during a hold, start %0d cycles after the enable", offsets[k]);
      bist_start_prepare();
      taken_before = model.config_total;
      fork
        begin
          wait_cycles(20 - offsets[k]);
          model.post_ring(q, 3, 1);
          model.post_doorbell(q, 4);
          model.post_enable(q, 1);
          model.post_config(0, q, 0, 0, 0, 0);
          model.post_config(0, q, 0, 0, 0, 0);
        end
        bist_start_release();
      join
      bist_finish(where, 30000);
      wait_cycles(4);
      if (bist_quiet_configs < taken_before + 5) begin
        hits++;
        check_first_transfer(SLICES, where);
      end
      if (model.config_total != taken_before + 5)
        model.error($sformatf("%s: %0d of 5 configuration packets taken", where, model.config_total - taken_before));
      if (model.requests_for(q) != 0) model.error($sformatf("%s: queue %0d fetched after BIST", where, q));
      $display("%s: readys fell with %0d of 5 packets taken", where, bist_quiet_configs - taken_before);
    end
    if (hits == 0) model.error("BIST during a hold: no start reached the top while the enable was held");

    // the queues were cleared by BIST and work again from a new configuration
    for (int k = 0; k < 3; k++) model.configure(100 + k, 3, 1, 8);
    settle("after BIST during a hold");
    for (int k = 0; k < 3; k++) for (int n = 0; n < 3; n++) send(0, 100 + k, 300);
    settle("served after BIST during a hold");
  endtask

  // CR-5.6: REPORT ACROSS BIST
  // Two queues of slice 1 are enabled as BIST starts, so that both flush
  // reports are made after the top has stopped taking reports and wait in
  // the slice's report registers, which the sweep must clear. The first
  // queue's ring packet, doorbell and enable go back to back, and BIST starts
  // while the enable is held, as in the case of CR-5.1. The enable of the
  // second queue, whose ring went long before, follows at once. After BIST
  // the second queue gets a new ring and an enable, which must be held until
  // the new ring's own flush report. Slice 0 meanwhile has a packet whose
  // host writes are held until 500 cycles into the run.
  task automatic report_across_bist();
    int held_queue;
    int other_queue;
    int q;
    int local_queue;
    int taken_before;
    int longest_gap;
    longint taken_at [7];
    string where;
    where = "report across BIST";
    local_queue = 112;
    q = QUEUES + local_queue;
    held_queue = QUEUES + 110;
    other_queue = 120;
    model.configure(local_queue, 3, 1, 8);
    model.post_ring(q, 3, 1);
    model.post_doorbell(q, 4);
    settle("report across BIST, before");

    hw_hold[0] = 1;
    send(0, local_queue, 128);
    wait_sources();
    wait_cycles(20);
    if (pl_ready[0] !== 1'b1) model.error($sformatf("%s: stream 0 still holds beats before the start", where));

    // both enables are applied as the run starts
    bist_start_prepare();
    taken_before = model.config_total;
    fork
      begin
        wait_cycles(8);
        model.post_ring(held_queue, 3, 1);
        model.post_doorbell(held_queue, 4);
        model.post_enable(held_queue, 1);
        model.post_enable(q, 1);
        model.post_config(0, q, 0, 0, 0, 0);
      end
      bist_start_release();
    join
    wait (bist_watch == 2);
    $display("%s: readys fell with %0d of 5 packets taken", where, bist_quiet_configs - taken_before);
    if (bist_quiet_configs >= taken_before + 5) model.error($sformatf("%s: BIST started after the held enable had been applied", where));

    // The new configuration waits through BIST. A ring packet of a slice 0
    // queue between the queue's ring packet and its enable gives slice 1's
    // ring index a free cycle, in which a report kept through the sweep
    // would close the new window. The stream takes two packets behind a held
    // enable, so the third probe shows the hold at the port.
    taken_before = model.config_total;
    model.post_ring(q, 2, 0);
    model.post_ring(other_queue, 3, 1);
    model.post_enable(q, 1);
    model.post_doorbell(q, 3);
    for (int k = 0; k < 3; k++) model.post_config(0, q, 0, 0, 0, 0);
    fork
      begin
        wait_cycles(500);
        hw_hold[0] = 0;
        bist_finish(where, 30000);
      end
      for (int k = 0; k < 7; k++) begin
        while (model.config_total <= taken_before + k) @(posedge clk);
        taken_at[k] = cycle;
      end
    join
    wait_cycles(4);
    check_first_transfer(SLICES, where);
    longest_gap = 0;
    for (int k = 1; k < 7; k++) if (taken_at[k] - taken_at[k - 1] > longest_gap) longest_gap = int'(taken_at[k] - taken_at[k - 1]);
    $display("%s: the enable after BIST held the stream for %0d cycles", where, longest_gap);
    if (longest_gap < 8)
      model.error($sformatf("%s: the enable after BIST held the stream for %0d cycles, so a flush report from before BIST closed the ring packet's window",
                            where, longest_gap));

    // the new ring wraps after four entries
    settle("report across BIST set-up");
    for (int k = 0; k < 3; k++) send(1, local_queue, 200);
    settle("report across BIST, first ring");
    model.post_doorbell(q, 7);
    settle("report across BIST, refill");
    for (int k = 0; k < 4; k++) send(1, local_queue, 200);
    settle("report across BIST served");
  endtask

  // RESETS IN MID-BIST
  task automatic test_bist_reset();
    logic [STATUS_BITS-1:0] status;
    logic [3:0] captured;

    configure_slices(0, 15, 4, 1, 16);
    settle("BIST reset set-up");
    for (int s = 0; s < STREAMS; s++) start_auto(s, 0, 15, 64, 1518);
    wait_cycles(500);
    stop_auto();
    settle("BIST reset traffic");

    // trst_n alone in mid-BIST stops it, and traffic resumes after the sweep
    bist_start(1);
    wait (bist_watch == 2);
    wait_cycles(800);
    send(2, 3, 64);
    model.post_ring(20, 3, 1);
    tap_reset();
    wait_readys("trst_n in mid-BIST", 50000);
    wait_cycles(4);
    check_first_transfer(2, "after trst_n in mid-BIST");
    check_first_transfer(SLICES, "after trst_n in mid-BIST");
    check_idcode("after trst_n in mid-BIST");
    bist_status(status);
    if (status[0] !== 1'b0) model.error($sformatf("BIST still busy after trst_n, status %h", status));
    model.post_doorbell(20, 8);
    model.post_enable(20, 1);
    configure_slices(16, 31, 4, 1, 16);
    settle("after trst_n in mid-BIST");
    for (int k = 0; k < 4; k++) send(0, 20, 200);
    for (int s = 0; s < STREAMS; s++) start_auto(s, 16, 31, 64, 1518);
    wait_cycles(600);
    stop_auto();
    settle("traffic after trst_n in mid-BIST");

    // DR-6: rst_n alone in mid-BIST while the start bit stays set
    bist_start(1);
    wait (bist_watch == 2);
    wait_cycles(800);
    assert_reset(0.5);
    wait_cycles(6);
    send(1, 4, 64);
    release_reset();
    wait_readys("rst_n in mid-BIST", 50000);
    if (sweep_length > 2 * first_sweep_length + 64)
      model.error($sformatf("readys rose %0d cycles after rst_n in mid-BIST, the first reset took %0d: BIST ran again",
                            sweep_length, first_sweep_length));
    restart_watch = 1;
    all_low_cycles = 0;
    wait_cycles(4);
    check_first_transfer(1, "after rst_n in mid-BIST");
    configure_slices(32, 47, 4, 1, 16);
    settle("after rst_n in mid-BIST");
    for (int s = 0; s < STREAMS; s++) start_auto(s, 32, 47, 64, 1518);
    for (int k = 0; k < 3; k++) begin
      bist_status(status);
      if (status[0] !== 1'b0) model.error($sformatf("BIST restarted after rst_n with the start bit still set, status %h", status));
      wait_cycles(500);
    end
    stop_auto();
    settle("no BIST restart");
    restart_watch = 0;

    // a fresh rising edge starts BIST again, and it passes
    reset_core();
    bist_start(0);
    wait_cycles(50);
    bist_start(1);
    bist_finish("BIST after a new start edge");
    wait_cycles(4);
    configure_slices(48, 55, 4, 1, 16);
    settle("after the last BIST");
    for (int s = 0; s < STREAMS; s++) for (int k = 0; k < 6; k++) send(s, 48 + k, 300);
    settle("traffic after the last BIST");
  endtask

  // SCAN SHIFT
  // Changes scan_en on the falling edge before the edge that lies offset
  // cycles after a group 0 edge on its five-cycle grid.
  task automatic toggle_scan_en(int offset);
    do @(negedge clk); while ((cycle + 1 - group0_cycle) % 5 != offset);
    scan_en = ~scan_en;
  endtask

  // Test mode holds the core released, and the synchronizer lets the core out
  // of reset two clk edges after rst_n rises. So when rst_n is pulsed in test
  // mode and test_mode falls after the first of those edges, the core is in
  // reset for the second one, and every ready must fall for a clearing sweep.
  task automatic release_in_test_mode();
    longint start;
    bit fell;
    string where;
    where = "test_mode falling one edge after rst_n rose";
    @(negedge clk);
    scan_watch = 0;
    rst_n = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.5);
    test_mode = 1'b0;
    start = cycle;
    fell = 0;
    while (cycle < start + 16) begin
      @(posedge clk);
      if ({cp_ready, pl_ready} === '0) fell = 1;
    end
    if (!fell) model.error($sformatf("%s: readys %b stayed up, so the core left reset on the first edge", where, {cp_ready, pl_ready}));
    start = cycle;
    while ({cp_ready, pl_ready} !== '1) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        model.error($sformatf("%s: readys %b did not rise after the sweep", where, {cp_ready, pl_ready}));
        break;
      end
    end
  endtask

  task automatic test_shift();
    int window;
    longint shift_start;
    if (!$value$plusargs("window=%d", window)) window = 2000;
    model.configure(5, 3, 1, 8);
    settle("shift set-up");
    send(0, 5, 300);
    settle("before test mode");

    // The RTL has no scan chains, so a core reset just before test mode stands
    // in for the random state that shifted patterns give a netlist's flops.
    // Its clearing sweep still writes the state rows when shift starts.
    assert_reset(0.4);
    wait_cycles(8);
    release_reset();
    wait_cycles(4);

    // capture mode, then shift at full rate with random chain inputs
    @(negedge clk);
    functional = 0;
    pl_valid = '0;
    cp_valid = 1'b0;
    test_mode = 1'b1;
    scan_watch = 1;
    last_scan_en = 1'b0;
    scan_change_cycle = cycle;
    wait_cycles(20);
    @(negedge clk);
    scan_en = 1'b1;
    wait_cycles(20);
    shift_start = cycle;
    wait_cycles(window);
    $display("FIGURE shift_start_ns %0.1f", edge_ns(shift_start));
    $display("FIGURE shift_end_ns %0.1f", edge_ns(cycle));
    if (phase_count < window / 5 - 1) model.error($sformatf("only %0d shift rounds in %0d cycles", phase_count, window));

    // scan_en falls and rises at every offset from group 0's edge. Each change
    // is sampled at least 9 edges after the last, clear of its hold-off, and
    // each fall comes after the first group 0 edge of the rise before it.
    for (int offset = 0; offset < 5; offset++) begin
      toggle_scan_en(offset);
      wait_cycles(model.between(9, 23));
      toggle_scan_en(offset);
      wait_cycles(model.between(14, 23));
    end

    // rises at every offset, each with a fall sampled on its first group 0 edge
    toggle_scan_en(model.below(5));
    for (int offset = 0; offset < 5; offset++) begin
      wait_cycles(model.between(9, 23));
      toggle_scan_en(offset);
      wait_cycles(9);
      toggle_scan_en(0);
    end
    wait_cycles(20);
    if (macro_checkers == 0)
      $display("macro accesses in shift: not watched, no checker is bound into the macro models in this build");
    else
      $display("macro accesses in shift: %0d, watched by %0d checkers; %0d in capture mode, at %0d slice and %0d top macro ports",
               macro_accesses, macro_checkers, macro_capture_accesses, macro_capture_slice_ports, macro_capture_top_ports);
    if (macro_accesses != 0)
      model.error($sformatf("%0d macro accesses while test_mode and scan_en were high, the first by %s", macro_accesses, macro_first_access));

    release_in_test_mode();

    // back to functional operation through a core reset
    @(negedge clk);
    scan_watch = 0;
    test_mode = 1'b0;
    scan_in = '0;
    assert_reset(0.4);
    functional = 1;
    wait_cycles(8);
    release_reset();
    wait_readys("reset after shift");
    model.configure(6, 3, 1, 8);
    settle("after shift set-up");
    send(0, 6, 300);
    settle("after shift");
  endtask

endmodule

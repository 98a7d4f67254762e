module rxp_top_trace
  import rxp_pkg::*;
#(
  parameter int MAP_ROWS = 4              // rows of a look map, as built
) (
  input logic                              clk,
  input logic [SLICES-1:0]                 pl_valid,
  input logic [SLICES-1:0]                 pl_ready,
  input logic                              dr_valid,
  input logic                              dr_ready,
  input logic [COUNT_BITS-1:0]             dr_count,
  input logic [TAG_BITS-1:0]               dr_tag,
  input logic                              cp_valid,
  input logic                              cp_ready,
  input logic                              cp_kind,
  input logic [TAG_BITS-1:0]               cp_tag,
  input logic [COUNT_BITS-1:0]             cp_count,
  input logic [SLICES-1:0]                 qr_valid,
  input logic [SLICES-1:0]                 qr_ready,
  input logic [SLICES-1:0][QUEUE_BITS-1:0] qr_queue,
  input logic [SLICES-1:0][COUNT_BITS-1:0] qr_count,
  input logic [SLICES-1:0]                 fl_valid,
  input logic [SLICES-1:0]                 fl_ready,
  input fill_op_t [SLICES-1:0]             fl_op,
  input logic [SLICES-1:0][QUEUE_BITS-1:0] fl_queue
);

  localparam int D = DESC_PER_QUEUE;
  localparam int ALL_QUEUES = SLICES * QUEUES;
  localparam int ROW_BITS = QUEUE_BITS - 1;
  localparam int BINS = 8;

  // Pause stages, in the order a consumed descriptor passes them
  localparam int STAGE_REPORT_SLICE = 0;
  localparam int STAGE_REPORT_TOP = 1;
  localparam int STAGE_LOOK_MAP = 2;
  localparam int STAGE_LOOK_SCAN = 3;
  localparam int STAGE_REQUEST = 4;
  localparam int STAGE_HOST = 5;
  localparam int STAGE_STREAM = 6;
  localparam int STAGE_FILL = 7;
  localparam int STAGE_RETRY = 8;
  localparam int STAGES = 9;

  // WINDOW
  longint cycle;
  int     round_trip;              // the host's completion delay, cycles
  longint window_start;
  longint window_end;
  bit     enabled;
  bit     in_window;
  bit     printed;
  string  window_text;

  initial begin
    cycle = 0;
    printed = 0;
    if (!$value$plusargs("trace_round_trip=%d", round_trip)) round_trip = 256;
    enabled = $value$plusargs("trace_window=%s", window_text);
    window_start = 0;
    window_end = 0;
    if (enabled && $sscanf(window_text, "%d:%d", window_start, window_end) != 2) begin
      $display("TRACE window unreadable: %s", window_text);
      enabled = 0;
    end
  end

  // PROBES
  // The module is bound into rxp_top, and the names below resolve from there.
  logic [SLICES-1:0]                  retry_mode;
  logic [SLICES-1:0][QUEUE_BITS-1:0]  paused_queue;
  logic [SLICES-1:0]                  slice_load;
  logic [SLICES-1:0]                  slice_sop;

`define RXP_TRACE_SLICE(n) \
  assign retry_mode[n] = u_slice``n.u_take_queue.retry_mode; \
  assign paused_queue[n] = u_slice``n.u_take_queue.issue_entry_queue; \
  assign slice_load[n] = u_slice``n.pl_valid & u_slice``n.pl_ready; \
  assign slice_sop[n] = u_slice``n.pl_sop;

  `RXP_TRACE_SLICE(0)
  `RXP_TRACE_SLICE(1)
  `RXP_TRACE_SLICE(2)
  `RXP_TRACE_SLICE(3)

`undef RXP_TRACE_SLICE

  logic [SLICES-1:0] issue_free;
  logic [SLICES-1:0] cfg_go;
  logic [SLICES-1:0] report_go;
  logic [SLICES-1:0] look_take;
  logic [SLICES-1:0] reserve_request;
  logic [SLICES-1:0] report_valid;
  logic [SLICES-1:0] report_can;
  logic [SLICES-1:0] look_valid;
  logic [SLICES-1:0] look_reservable;
  logic [SLICES-1:0] request_free;
  logic [SLICES-1:0] s3_valid;
  logic [SLICES-1:0] s3_held;
  logic [SLICES-1:0] s3_report;
  logic [SLICES-1:0] s3_look_kind;
  logic [SLICES-1:0] s3_request;
  logic [SLICES-1:0] s3_notice;
  logic [SLICES-1:0] s3_want_new;
  logic [SLICES-1:0] s3_applied;
  logic [SLICES-1:0][COUNT_BITS-1:0] s3_added;
  logic [SLICES-1:0][COUNT_BITS-1:0] s3_fetch_count;
  logic [SLICES-1:0][QUEUE_BITS-1:0] s3_queue;
  logic [SLICES-1:0] qr_handshake;
  logic [SLICES-1:0] qr_held;
  logic [SLICES-1:0] fl_handshake;
  logic [SLICES-1:0] fl_held;
  logic [SLICES-1:0] request_waiting;

  logic [SLICES-1:0]                   map_queued;
  logic [SLICES-1:0]                   map_scanning;
  logic [SLICES-1:0]                   map_overflow;
  logic [SLICES-1:0][ROW_BITS-1:0]     map_write_row;
  logic [SLICES-1:0]                   map_push;
  logic [SLICES-1:0]                   map_scan_wanted;
  logic [SLICES-1:0][8:0]              map_count;
  logic [SLICES-1:0][ROW_BITS-1:0]     map_scan_row;
  logic [SLICES-1:0][MAP_ROWS-1:0][ROW_BITS-1:0] map_rows;

  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    assign issue_free[s] = g_slice[s].u_ring_index.issue_free;
    assign cfg_go[s] = g_slice[s].u_ring_index.cfg_go;
    assign report_go[s] = g_slice[s].u_ring_index.report_go;
    assign look_take[s] = g_slice[s].u_ring_index.look_take;
    assign reserve_request[s] = g_slice[s].u_ring_index.reserve_request;
    assign report_valid[s] = g_slice[s].u_ring_index.report_valid;
    assign report_can[s] = g_slice[s].u_ring_index.report_can;
    assign look_valid[s] = g_slice[s].u_ring_index.look_valid;
    assign look_reservable[s] = g_slice[s].u_ring_index.look_reservable;
    assign request_free[s] = g_slice[s].u_ring_index.request_free;
    assign s3_valid[s] = g_slice[s].u_ring_index.s3_valid;
    assign s3_held[s] = g_slice[s].u_ring_index.held;
    assign s3_report[s] = g_slice[s].u_ring_index.update_op.kind.report;
    assign s3_look_kind[s] = g_slice[s].u_ring_index.update_op.kind.look;
    assign s3_request[s] = g_slice[s].u_ring_index.request;
    assign s3_notice[s] = g_slice[s].u_ring_index.notice;
    assign s3_want_new[s] = g_slice[s].u_ring_index.next.want_look;
    assign s3_applied[s] = g_slice[s].u_ring_index.applied;
    assign s3_added[s] = g_slice[s].u_ring_index.added_count;
    assign s3_fetch_count[s] = g_slice[s].u_ring_index.fetch_count;
    assign s3_queue[s] = {g_slice[s].u_ring_index.update_op.row, g_slice[s].u_ring_index.update_op.half};
    assign qr_handshake[s] = qr_valid[s] & qr_ready[s];
    assign qr_held[s] = qr_valid[s] & !qr_ready[s];
    assign fl_handshake[s] = fl_valid[s] & fl_ready[s];
    assign fl_held[s] = fl_valid[s] & !fl_ready[s];
    assign request_waiting[s] = u_prefetch.head_valid[s];

    assign map_queued[s] = u_prefetch.g_slice[s].u_look_map.queued;
    assign map_scanning[s] = u_prefetch.g_slice[s].u_look_map.scanning;
    assign map_overflow[s] = u_prefetch.g_slice[s].u_look_map.overflow;
    assign map_write_row[s] = u_prefetch.g_slice[s].u_look_map.write_row;
    assign map_push[s] = u_prefetch.g_slice[s].u_look_map.push;
    assign map_scan_wanted[s] = u_prefetch.g_slice[s].u_look_map.scan_wanted;
    assign map_count[s] = 9'(u_prefetch.g_slice[s].u_look_map.count);
    assign map_scan_row[s] = u_prefetch.g_slice[s].u_look_map.scan_row;
    assign map_rows[s] = u_prefetch.g_slice[s].u_look_map.rows;
  end

  // COUNTERS
  // Per slice unless the name says otherwise.
  longint packets [SLICES];
  longint beats [SLICES];
  longint stream_held [SLICES];
  longint stream_paused [SLICES];

  longint requests [SLICES];
  longint request_descriptors [SLICES];
  longint port_busy;
  longint port_held;
  longint port_idle;
  longint port_idle_none_queued;
  longint request_fifo_full [SLICES];

  longint op_config [SLICES];
  longint op_report_look [SLICES];
  longint op_report_only [SLICES];
  longint op_look_map [SLICES];
  longint op_look_scan [SLICES];
  longint slot_busy [SLICES];
  longint slot_unused [SLICES];
  longint slot_unused_nothing [SLICES];
  longint slot_unused_credit [SLICES];
  longint slot_unused_row [SLICES];
  longint report_no_credit [SLICES];

  longint look_request [SLICES];
  longint look_notice [SLICES];
  longint look_empty [SLICES];
  longint scan_look_request [SLICES];
  longint scan_look_empty [SLICES];
  longint report_request [SLICES];

  longint report_wait_cycles [SLICES];
  longint reports_taken [SLICES];
  longint report_port_held [SLICES];
  longint fills [SLICES];
  longint fill_port_held [SLICES];
  longint completions;
  longint completion_held;

  longint map_occupancy [SLICES];
  longint map_full [SLICES];
  longint map_pushes [SLICES];
  longint map_overflows [SLICES];
  longint scan_cycles [SLICES];
  longint scan_stalled [SLICES];
  longint scan_wanted_idle [SLICES];
  longint scan_starts [SLICES];
  longint scan_ends [SLICES];
  longint wanting_sum [SLICES];
  int     wanting_most [SLICES];
  int     wanting_now [SLICES];

  longint pause_starts [SLICES];
  longint pause_ends [SLICES];
  longint pause_stage [SLICES][STAGES];
  longint pause_hist [BINS];
  longint pause_length_sum;
  longint look_wait_hist [BINS];
  longint look_wait_sum;
  longint look_waits;
  longint look_waits_scan;
  longint look_wait_scan_sum;

  // PER-QUEUE PROGRESS
  // Running totals from the start of the run, which holds true only while no
  // queue is reset or configured again. A queue's descriptor n, counted from
  // 1, can be fetched once D plus the applied report counts reach n, and the
  // stage of the one a paused take waits for is the first total short of it.
  int reported [ALL_QUEUES];
  int applied [ALL_QUEUES];
  int fetched [ALL_QUEUES];
  int sent [ALL_QUEUES];
  int returned [ALL_QUEUES];
  int filled [ALL_QUEUES];
  longint sent_cycle [ALL_QUEUES][4];
  bit wanting [ALL_QUEUES];
  bit left_to_scan [ALL_QUEUES];
  longint want_since [ALL_QUEUES];

  int     pause_need [SLICES];
  longint pause_begin [SLICES];
  bit     pause_open [SLICES];

  // An op reaches S3 three cycles after its issue.
  logic [SLICES-1:0][3:0] issued_scan;

  function automatic int bin_of(longint length);
    if (length < 16) return 0;
    if (length < 64) return 1;
    if (length < 256) return 2;
    if (length < 512) return 3;
    if (length < 1024) return 4;
    if (length < 2048) return 5;
    if (length < 4096) return 6;
    return 7;
  endfunction

  function automatic string bin_name(int bin);
    case (bin)
      0: return "0_15";
      1: return "16_63";
      2: return "64_255";
      3: return "256_511";
      4: return "512_1023";
      5: return "1024_2047";
      6: return "2048_4095";
      default: return "4096_up";
    endcase
  endfunction

  function automatic bit row_mapped(int s, int row);
    for (int place = 0; place < MAP_ROWS; place++) begin
      if (place < map_count[s] && map_rows[s][place] == ROW_BITS'(row)) return 1;
    end
    return 0;
  endfunction

  function automatic int stage_of(int s, int q, int need);
    if (filled[q] >= need) return STAGE_RETRY;
    if (reported[q] + D < need) return STAGE_REPORT_SLICE;
    if (applied[q] + D < need) return STAGE_REPORT_TOP;
    if (fetched[q] < need) return row_mapped(s, (q % QUEUES) / 2) ? STAGE_LOOK_MAP : STAGE_LOOK_SCAN;
    if (sent[q] < need) return STAGE_REQUEST;
    if (returned[q] < need) return (cycle - sent_cycle[q][need % 4] <= round_trip) ? STAGE_HOST : STAGE_STREAM;
    return STAGE_FILL;
  endfunction

  // PROGRESS, EVERY CYCLE
  always @(posedge clk) begin
    int q;
    int s;
    cycle++;
    in_window = enabled && cycle >= window_start && cycle < window_end;

    for (s = 0; s < SLICES; s++) begin
      if (qr_handshake[s]) reported[s * QUEUES + qr_queue[s]] += qr_count[s];
      if (fl_handshake[s] && fl_op[s] == FILL_DESC) filled[s * QUEUES + fl_queue[s]]++;
      issued_scan[s] = {issued_scan[s][2:0], look_take[s] & !map_queued[s]};

      if (s3_valid[s] && !s3_held[s]) begin
        q = s * QUEUES + s3_queue[s];
        if (s3_applied[s]) applied[q] += s3_added[s];
        if (s3_request[s]) fetched[q] += s3_fetch_count[s];
        if (s3_want_new[s] && !wanting[q]) begin
          wanting[q] = 1;
          want_since[q] = cycle;
          wanting_now[s]++;
        end else if (!s3_want_new[s] && wanting[q]) begin
          wanting[q] = 0;
          wanting_now[s]--;
          if (in_window) begin
            look_waits++;
            look_wait_sum += cycle - want_since[q];
            look_wait_hist[bin_of(cycle - want_since[q])]++;
            if (left_to_scan[q]) begin
              look_waits_scan++;
              look_wait_scan_sum += cycle - want_since[q];
            end
          end
          left_to_scan[q] = 0;
        end
      end

      // A row that finds the map full leaves its wanting queues to the scan.
      if (map_overflow[s]) begin
        for (int half = 0; half < 2; half++) begin
          q = s * QUEUES + 2 * map_write_row[s] + half;
          if (wanting[q]) left_to_scan[q] = 1;
        end
      end
    end

    if (dr_valid && dr_ready) begin
      q = dr_tag[TAG_BITS-1 -: GLOBAL_QUEUE_BITS];
      for (int k = 1; k <= dr_count; k++) sent_cycle[q][(sent[q] + k) % 4] = cycle;
      sent[q] += dr_count;
    end
    if (cp_valid && cp_ready && cp_kind == CP_KIND_DESC) returned[cp_tag[TAG_BITS-1 -: GLOBAL_QUEUE_BITS]] += cp_count;

    if (in_window) count_window();
    track_pauses();

    if (enabled && !printed && cycle >= window_end) begin
      printed = 1;
      print_counts();
    end
  end

  // PAUSES
  // A pause runs while the slice's take queue retries, and is charged to the
  // stage of the descriptor that its slot waits for.
  task automatic track_pauses();
    int q;
    longint length;
    for (int s = 0; s < SLICES; s++) begin
      q = s * QUEUES + paused_queue[s];
      if (retry_mode[s] && !pause_open[s]) begin
        pause_open[s] = 1;
        pause_begin[s] = cycle;
        pause_need[s] = filled[q] + 1;
        if (in_window) pause_starts[s]++;
      end else if (!retry_mode[s] && pause_open[s]) begin
        pause_open[s] = 0;
        length = cycle - pause_begin[s];
        if (in_window) begin
          pause_ends[s]++;
          pause_length_sum += length;
          pause_hist[bin_of(length)]++;
        end
      end
      if (pause_open[s] && in_window) pause_stage[s][stage_of(s, q, pause_need[s])]++;
    end
  endtask

  task automatic count_window();
    bit any_waiting;
    any_waiting = 0;
    for (int s = 0; s < SLICES; s++) begin
      // STREAMS
      if (slice_load[s]) beats[s]++;
      if (slice_load[s] && slice_sop[s]) packets[s]++;
      if (pl_valid[s] && !pl_ready[s]) stream_held[s]++;
      if (retry_mode[s]) stream_paused[s]++;

      // RING-INDEX OP SLOTS
      if (!issue_free[s]) begin
        slot_busy[s]++;
      end else if (cfg_go[s]) begin
        op_config[s]++;
      end else if (report_go[s]) begin
        if (reserve_request[s]) op_report_look[s]++;
        else op_report_only[s]++;
        if (!request_free[s]) report_no_credit[s]++;
      end else if (look_take[s]) begin
        if (map_queued[s]) op_look_map[s]++;
        else op_look_scan[s]++;
      end else begin
        slot_unused[s]++;
        if (!report_valid[s] && !look_valid[s]) slot_unused_nothing[s]++;
        else if (look_valid[s] && !look_reservable[s] && !report_can[s]) slot_unused_credit[s]++;
        else slot_unused_row[s]++;
      end
      if (report_valid[s] && !report_go[s]) report_wait_cycles[s]++;
      if (report_go[s]) reports_taken[s]++;
      if (qr_held[s]) report_port_held[s]++;

      // S3 OUTCOMES
      if (s3_valid[s] && (s3_look_kind[s] || s3_report[s])) begin
        if (s3_request[s]) begin
          requests[s]++;
          request_descriptors[s] += s3_fetch_count[s];
          if (s3_report[s]) report_request[s]++;
          else look_request[s]++;
          if (s3_look_kind[s] && issued_scan[s][3]) scan_look_request[s]++;
        end else if (s3_look_kind[s] && s3_notice[s]) begin
          look_notice[s]++;
        end else if (s3_look_kind[s]) begin
          look_empty[s]++;
          if (issued_scan[s][3]) scan_look_empty[s]++;
        end
      end

      // LOOK MAP
      map_occupancy[s] += map_count[s];
      if (map_count[s] == 9'(MAP_ROWS)) map_full[s]++;
      if (map_push[s]) map_pushes[s]++;
      if (map_overflow[s]) map_overflows[s]++;
      if (map_scanning[s]) scan_cycles[s]++;
      if (map_scanning[s] && map_queued[s]) scan_stalled[s]++;
      if (map_scan_wanted[s] && !map_scanning[s]) scan_wanted_idle[s]++;
      if (map_scan_wanted[s] && !map_scanning[s] && !map_queued[s]) scan_starts[s]++;
      if (map_scanning[s] && look_take[s] && !map_queued[s] && map_scan_row[s] == '1) scan_ends[s]++;
      wanting_sum[s] += wanting_now[s];
      if (wanting_now[s] > wanting_most[s]) wanting_most[s] = wanting_now[s];

      // FILLS AND REQUEST QUEUES
      if (fl_handshake[s]) fills[s]++;
      if (fl_held[s]) fill_port_held[s]++;
      if (request_waiting[s]) begin
        any_waiting = 1;
        request_fifo_full[s]++;
      end
    end

    // REQUEST PORT AND COMPLETION STREAM
    if (dr_valid && dr_ready) port_busy++;
    else if (dr_valid) port_held++;
    else begin
      port_idle++;
      if (!any_waiting) port_idle_none_queued++;
    end
    if (cp_valid && cp_ready && cp_kind == CP_KIND_DESC) completions++;
    if (cp_valid && !cp_ready) completion_held++;
  endtask

  // REPORT
  function automatic void put(string name, longint value);
    $display("TRACE %s %0d", name, value);
  endfunction

  function automatic void put_real(string name, real value);
    $display("TRACE %s %0.3f", name, value);
  endfunction

  function automatic void put_slices(string name, longint values [SLICES]);
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("TRACE slice%0d.%s %0d", s, name, values[s]);
      total += values[s];
    end
    $display("TRACE all.%s %0d", name, total);
  endfunction

  function automatic void print_counts();
    longint window;
    longint all_beats;
    longint slots;
    longint stage_total [STAGES];
    longint occupancy [SLICES];
    longint wanting_average [SLICES];
    string stage_names [STAGES];
    window = window_end - window_start;
    slots = window / 2;
    all_beats = 0;
    for (int s = 0; s < SLICES; s++) all_beats += beats[s];
    stage_names = '{"report_in_slice", "report_in_top", "look_in_map", "look_in_scan", "request_queue",
                    "host", "completion_stream", "completion_and_fill", "retry"};

    put("window.start", window_start);
    put("window.end", window_end);
    put("window.cycles", window);
    put("window.op_slots_per_slice", slots);
    put_real("window.gbps", real'(all_beats) * BEAT_BITS / real'(window));

    put_slices("stream.beats", beats);
    put_slices("stream.packets", packets);
    put_slices("stream.held_cycles", stream_held);
    put_slices("stream.paused_cycles", stream_paused);

    put("request_port.busy_cycles", port_busy);
    put("request_port.host_held_cycles", port_held);
    put("request_port.idle_cycles", port_idle);
    put("request_port.idle_none_queued", port_idle_none_queued);
    put_slices("request_queue.occupied_cycles", request_fifo_full);
    put_slices("requests", requests);
    put_slices("requests.descriptors", request_descriptors);
    put_slices("requests.from_report", report_request);
    put_slices("requests.from_look", look_request);
    put_slices("requests.from_scan", scan_look_request);

    put_slices("ring_index.op.config", op_config);
    put_slices("ring_index.op.report_with_look", op_report_look);
    put_slices("ring_index.op.report_only", op_report_only);
    put_slices("ring_index.op.look_from_map", op_look_map);
    put_slices("ring_index.op.look_from_scan", op_look_scan);
    put_slices("ring_index.cycle.pipeline", slot_busy);
    put_slices("ring_index.cycle.unused", slot_unused);
    put_slices("ring_index.cycle.unused_nothing_offered", slot_unused_nothing);
    put_slices("ring_index.cycle.unused_no_request_credit", slot_unused_credit);
    put_slices("ring_index.cycle.unused_row_conflict", slot_unused_row);
    put_slices("ring_index.report_without_request_credit", report_no_credit);
    put_slices("ring_index.look_notice", look_notice);
    put_slices("ring_index.look_empty", look_empty);
    put_slices("ring_index.scan_look_empty", scan_look_empty);

    put_slices("reports.taken", reports_taken);
    put_slices("reports.waiting_cycles", report_wait_cycles);
    put_slices("reports.port_held_cycles", report_port_held);

    for (int s = 0; s < SLICES; s++) occupancy[s] = map_occupancy[s];
    put_slices("look_map.occupancy_sum", occupancy);
    put_slices("look_map.full_cycles", map_full);
    put_slices("look_map.pushes", map_pushes);
    put_slices("look_map.overflows", map_overflows);
    put_slices("look_map.scan_cycles", scan_cycles);
    put_slices("look_map.scan_stalled_cycles", scan_stalled);
    put_slices("look_map.scan_waiting_cycles", scan_wanted_idle);
    put_slices("look_map.scan_passes_started", scan_starts);
    put_slices("look_map.scan_passes_ended", scan_ends);
    for (int s = 0; s < SLICES; s++) wanting_average[s] = wanting_sum[s] / window;
    put_slices("look_map.queues_wanting_average", wanting_average);
    for (int s = 0; s < SLICES; s++) $display("TRACE slice%0d.look_map.queues_wanting_most %0d", s, wanting_most[s]);
    put("look_wait.count", look_waits);
    put("look_wait.cycles", look_wait_sum);
    put("look_wait.left_to_scan", look_waits_scan);
    put("look_wait.left_to_scan_cycles", look_wait_scan_sum);
    for (int bin = 0; bin < BINS; bin++) put({"look_wait.length.", bin_name(bin)}, look_wait_hist[bin]);

    put_slices("fills", fills);
    put_slices("fill_port.held_cycles", fill_port_held);
    put("completions", completions);
    put("completion_stream.held_cycles", completion_held);

    put_slices("pause.started", pause_starts);
    put_slices("pause.ended", pause_ends);
    put("pause.ended_cycles", pause_length_sum);
    for (int bin = 0; bin < BINS; bin++) put({"pause.length.", bin_name(bin)}, pause_hist[bin]);
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_total[stage] = 0;
      for (int s = 0; s < SLICES; s++) stage_total[stage] += pause_stage[s][stage];
      put({"pause.stage.", stage_names[stage]}, stage_total[stage]);
    end
  endfunction

endmodule

bind rxp_top rxp_top_trace u_trace (.*);

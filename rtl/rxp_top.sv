// Top of Aspiring-RXP with the descriptor rings, prefetch, completion stage, port registers, test control and four slices.
module rxp_top
  import rxp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,           // asynchronous assert, released through the synchronizer

  input  logic [SLICES-1:0]                   pl_valid,
  output logic [SLICES-1:0]                   pl_ready,
  input  logic [SLICES*BEAT_BITS-1:0]         pl_data,
  input  logic [SLICES-1:0]                   pl_sop,
  input  logic [SLICES-1:0]                   pl_eop,
  input  logic [SLICES*QUEUE_BITS-1:0]        pl_queue,
  input  logic [SLICES*LEN_BITS-1:0]          pl_len,

  output logic [SLICES-1:0]                   hw_valid,
  input  logic [SLICES-1:0]                   hw_ready,
  output logic [SLICES*LINE_BITS-1:0]         hw_data,
  output logic [SLICES*LINE_ADDR_BITS-1:0]    hw_addr,
  output logic [SLICES*6-1:0]                 hw_first,
  output logic [SLICES*6-1:0]                 hw_last,
  output logic [SLICES*QUEUE_BITS-1:0]        hw_queue,
  output logic [SLICES-1:0]                   hw_sop,
  output logic [SLICES-1:0]                   hw_eop,
  output logic [SLICES-1:0]                   hw_error,

  output logic                                dr_valid,
  input  logic                                dr_ready,
  output logic [ADDR_BITS-1:0]                dr_addr,
  output logic [COUNT_BITS-1:0]               dr_count,
  output logic [TAG_BITS-1:0]                 dr_tag,

  input  logic                                cp_valid,
  output logic                                cp_ready,
  input  logic                                cp_kind,
  input  logic [TAG_BITS-1:0]                 cp_tag,
  input  logic [COUNT_BITS-1:0]               cp_count,
  input  logic [COMPLETION_BITS-1:0]          cp_data,

  output logic [SLICES*DROP_COUNT_BITS-1:0]   st_drop_count,

  input  logic                                tck,
  input  logic                                tms,
  input  logic                                tdi,
  output logic                                tdo,
  input  logic                                trst_n,          // asynchronous, active low

  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [SCAN_PORT_BITS-1:0]           scan_in,
  output logic [SCAN_PORT_BITS-1:0]           scan_out,
  output logic                                shift_phase
);

  localparam int D = DESC_PER_QUEUE;
  localparam int REQUEST_DEPTH = 1;
  localparam int ROW_BITS = QUEUE_BITS - 1;
  localparam int PAYLOAD_BITS = BEAT_BITS + 2 + QUEUE_BITS + LEN_BITS;
  localparam int WRITE_BITS = LINE_BITS + LINE_ADDR_BITS + 6 + 6 + QUEUE_BITS + 3;
  localparam int REPORT_BITS = QUEUE_BITS + COUNT_BITS + 1;
  localparam int SLICE_FAIL_BITS = SLICES * (2 * D + 1);
  localparam int STATUS_BITS = SLICE_FAIL_BITS + SLICES + 4;
  localparam int CONFIG_BITS = 87;
  localparam int STREAM_DATA_BITS = (D * DESC_BITS > CONFIG_BITS) ? D * DESC_BITS : CONFIG_BITS;
  localparam int STREAM_BITS = 1 + TAG_BITS + STREAM_DATA_BITS;

  // CLOCKS AND RESET
  logic              core_rst_n;
  logic [SLICES-1:0] slice_clk;
  logic              top_clk;
  logic              scan_enable;

  rxp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  rxp_clock_control u_clock_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable),
    .slice_clk   (slice_clk),
    .top_clk     (top_clk),
    .shift_phase (shift_phase)
  );

  // MACROS IN SHIFT
  // The macros take the sampled scan enable, as the scan flops do, so the
  // hold-off after a change of scan_en covers their enables too.
  logic macro_shift;

  assign macro_shift = test_mode & scan_enable;

  // TEST ACCESS PORT AND BIST CONTROL
  logic              bist_start;
  logic [STATUS_BITS-1:0] bist_status;
  logic              issue_enable;
  logic              ports_open;
  logic              reports_open;
  logic              datapath_rst_n;
  logic              bist_run;
  logic              drained;
  logic              quiet;
  logic [SLICES-1:0] ring_swept;
  logic [SLICES-1:0] ring_idle;
  logic [SLICES:0]   engine_done;
  logic [SLICES:0]   engine_fail;
  logic              completion_idle;

  logic [SLICES-1:0]      slice_bist_busy;
  logic [SLICES-1:0]      slice_bist_done;
  logic [SLICES-1:0][2*D:0] slice_bist_fail;

  rxp_tap #(
    .STATUS_BITS (STATUS_BITS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (bist_start),
    .bist_status (bist_status)
  );

  rxp_bist_control #(
    .SLICE_FAIL_BITS (SLICE_FAIL_BITS),
    .STATUS_BITS     (STATUS_BITS)
  ) u_bist_control (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .status         (bist_status),
    .drained        (drained),
    .quiet          (quiet),
    .swept          (ring_swept == '1),
    .slice_busy     (slice_bist_busy),
    .slice_done     (slice_bist_done),
    .slice_fail     (slice_bist_fail),
    .engine_done    (engine_done),
    .engine_fail    (engine_fail),
    .issue_enable   (issue_enable),
    .ports_open     (ports_open),
    .reports_open   (reports_open),
    .datapath_rst_n (datapath_rst_n),
    .bist_run       (bist_run)
  );

  // PORT ACCEPTANCE
  // The core reset closes the ports as soon as rst_n falls, because
  // ports_open and reports_open are registers that clear only at the next
  // edge. Capture is unchanged, since test mode holds core_rst_n high.
  logic ports_accept;
  logic reports_accept;

  assign ports_accept = ports_open & core_rst_n;
  assign reports_accept = reports_open & core_rst_n;

  // COMPLETION STREAM INPUT
  // Only the lanes of D descriptors and the fields of a configuration packet
  // are kept, because the rest of cp_data means nothing to the block. A fill
  // takes its count from the tag, so cp_count is not kept either. The
  // head comes straight from a register, because the completion and
  // configuration decisions start from its fields.
  logic                        stream_valid;
  logic                        stream_done;
  logic                        stream_kind;
  logic [TAG_BITS-1:0]         stream_tag;
  logic [STREAM_DATA_BITS-1:0] stream_data;
  logic                        config_done;
  logic                        completion_done;

  rxp_skid #(
    .WIDTH           (STREAM_BITS),
    .OUTPUT_REGISTER (1'b1)
  ) u_cp_stage (
    .clk           (top_clk),
    .rst_n         (datapath_rst_n),
    .test_mode     (test_mode),
    .accept_enable (ports_accept),
    .in_valid      (cp_valid),
    .in_ready      (cp_ready),
    .in_data       ({cp_kind, cp_tag, cp_data[STREAM_DATA_BITS-1:0]}),
    .out_valid     (stream_valid),
    .out_ready     (stream_done),
    .out_data      ({stream_kind, stream_tag, stream_data})
  );

  assign stream_done = config_done | completion_done;

  // CONFIGURATION
  logic [SLICES-1:0]         cfg_valid;
  config_op_t                cfg_op;
  logic [QUEUE_BITS-1:0]     cfg_queue;
  logic [ADDR_BITS-1:0]      cfg_base;
  logic [3:0]                cfg_ring_code;
  logic [SIZE_CODE_BITS-1:0] cfg_size_code;
  logic                      cfg_enable;
  logic [INDEX_BITS-1:0]     cfg_producer;
  logic [SLICES-1:0]         cfg_done;

  rxp_config u_config (
    .head_valid    (stream_valid & (stream_kind == CP_KIND_CONFIG)),
    .head_data     (stream_data[CONFIG_BITS-1:0]),
    .head_done     (config_done),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_queue     (cfg_queue),
    .cfg_base      (cfg_base),
    .cfg_ring_code (cfg_ring_code),
    .cfg_size_code (cfg_size_code),
    .cfg_enable    (cfg_enable),
    .cfg_producer  (cfg_producer),
    .cfg_done      (cfg_done)
  );

  // PREFETCH
  logic [SLICES-1:0]                 look_write;
  logic [SLICES-1:0][ROW_BITS-1:0]   look_write_row;
  logic [SLICES-1:0]                 look_write_half;
  logic [SLICES-1:0]                 look_valid;
  logic [SLICES-1:0][ROW_BITS-1:0]   look_row;
  logic [SLICES-1:0]                 look_half;
  logic [SLICES-1:0]                 look_take;
  logic [SLICES-1:0]                 request_push;
  logic [SLICES-1:0][ADDR_BITS-1:0]  request_base;
  logic [SLICES-1:0][INDEX_BITS-2:0] request_position;
  logic [SLICES-1:0][COUNT_BITS-1:0] request_count;
  logic [SLICES-1:0][TAG_BITS-1:0]   request_tag;
  logic [SLICES-1:0]                 request_pop;
  logic [SLICES-1:0]                 request_reserved;
  logic [SLICES-1:0]                 drain_request;
  logic                              read_epoch;
  logic                              draining;
  logic                              request_enable;

  rxp_prefetch #(
    .REQUEST_DEPTH (REQUEST_DEPTH)
  ) u_prefetch (
    .clk              (top_clk),
    .rst_n            (datapath_rst_n),
    .test_mode        (test_mode),
    .issue_enable     (issue_enable),
    .swept            (ring_swept),
    .look_write       (look_write),
    .look_write_row   (look_write_row),
    .look_write_half  (look_write_half),
    .look_valid       (look_valid),
    .look_row         (look_row),
    .look_half        (look_half),
    .look_take        (look_take),
    .request_push     (request_push),
    .request_base     (request_base),
    .request_position (request_position),
    .request_count    (request_count),
    .request_tag      (request_tag),
    .request_pop      (request_pop),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_addr          (dr_addr),
    .dr_count         (dr_count),
    .dr_tag           (dr_tag),
    .completion_taken (cp_valid & cp_ready & (cp_kind == CP_KIND_DESC)),
    .drained          (drained),
    .request_reserved (request_reserved),
    .drain_request    (drain_request),
    .read_epoch       (read_epoch),
    .draining         (draining)
  );

  // A drain stops new requests at the ring indices only, because the
  // request queues must empty before it can end.
  assign request_enable = issue_enable & !draining;

  // COMPLETION STAGE
  logic [SLICES-1:0]         item_valid;
  logic [SLICES-1:0]         item_load;
  logic [SLICES-1:0]         port_free;
  logic [SLICES-1:0]         bus_load;
  logic [QUEUE_BITS-1:0]     bus_queue;
  logic [GEN_BITS-1:0]       bus_gen;
  logic [SLOT_BITS-1:0]      bus_slot;
  logic [COUNT_BITS-1:0]     bus_count;
  logic [D*DESC_BITS-1:0]    bus_data;

  rxp_completion u_completion (
    .clk        (top_clk),
    .rst_n      (datapath_rst_n),
    .bist_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .shift      (macro_shift),
    .head_valid (stream_valid & (stream_kind == CP_KIND_DESC)),
    .head_tag   (stream_tag),
    .head_data  (stream_data[D*DESC_BITS-1:0]),
    .head_done  (completion_done),
    .item_valid (item_valid),
    .item_load  (item_load),
    .port_free  (port_free),
    .bus_load   (bus_load),
    .bus_queue  (bus_queue),
    .bus_gen    (bus_gen),
    .bus_slot   (bus_slot),
    .bus_count  (bus_count),
    .bus_data   (bus_data),
    .idle       (completion_idle),
    .bist_run   (bist_run),
    .bist_done  (engine_done[SLICES]),
    .bist_fail  (engine_fail[SLICES])
  );

  assign quiet = completion_idle & (ring_idle == '1) & !stream_valid;

  // PER-SLICE TOP LOGIC
  // Each ring index and its fill, report and host-write registers sit in the
  // east column beside their slice, and the payload registers in the west strip.
  logic [SLICES-1:0]                       slice_pl_valid;
  logic [SLICES-1:0]                       slice_pl_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]        slice_pl_data;
  logic [SLICES-1:0]                       slice_pl_sop;
  logic [SLICES-1:0]                       slice_pl_eop;
  logic [SLICES-1:0][QUEUE_BITS-1:0]       slice_pl_queue;
  logic [SLICES-1:0][LEN_BITS-1:0]         slice_pl_len;

  logic [SLICES-1:0]                       slice_hw_valid;
  logic [SLICES-1:0]                       slice_hw_ready;
  logic [SLICES-1:0][LINE_BITS-1:0]        slice_hw_data;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]   slice_hw_addr;
  logic [SLICES-1:0][5:0]                  slice_hw_first;
  logic [SLICES-1:0][5:0]                  slice_hw_last;
  logic [SLICES-1:0][QUEUE_BITS-1:0]       slice_hw_queue;
  logic [SLICES-1:0]                       slice_hw_sop;
  logic [SLICES-1:0]                       slice_hw_eop;
  logic [SLICES-1:0]                       slice_hw_error;

  logic [SLICES-1:0]                       fl_valid;
  logic [SLICES-1:0]                       fl_ready;
  fill_op_t [SLICES-1:0]                   fl_op;
  logic [SLICES-1:0][QUEUE_BITS-1:0]       fl_queue;
  logic [SLICES-1:0][SLOT_BITS-1:0]        fl_slot;
  logic [SLICES-1:0][GEN_BITS-1:0]         fl_gen;
  logic [SLICES-1:0][DESC_BITS-1:0]        fl_data;

  logic [SLICES-1:0]                       qr_valid;
  logic [SLICES-1:0]                       qr_ready;
  logic [SLICES-1:0][QUEUE_BITS-1:0]       qr_queue;
  logic [SLICES-1:0][COUNT_BITS-1:0]       qr_count;
  logic [SLICES-1:0]                       qr_flush;

  logic [SLICES-1:0][DROP_COUNT_BITS-1:0]  slice_drop_count;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                  report_valid;
    logic                  report_ready;
    logic [QUEUE_BITS-1:0] report_queue;
    logic [COUNT_BITS-1:0] report_count;
    logic                  report_flush;
    fill_op_t              item_op;
    logic [QUEUE_BITS-1:0] item_queue;
    logic [SLOT_BITS-1:0]  item_slot;
    logic [GEN_BITS-1:0]   item_gen;
    logic [3:0]            item_data;

    // PAYLOAD REGISTERS
    rxp_port_register #(
      .WIDTH (PAYLOAD_BITS)
    ) u_pl_stage (
      .clk           (top_clk),
      .rst_n         (datapath_rst_n),
      .test_mode     (test_mode),
      .accept_enable (ports_accept),
      .in_valid      (pl_valid[slice]),
      .in_ready      (pl_ready[slice]),
      .in_data       ({pl_data[slice*BEAT_BITS +: BEAT_BITS], pl_sop[slice], pl_eop[slice],
                       pl_queue[slice*QUEUE_BITS +: QUEUE_BITS], pl_len[slice*LEN_BITS +: LEN_BITS]}),
      .out_valid     (slice_pl_valid[slice]),
      .out_ready     (slice_pl_ready[slice]),
      .out_data      ({slice_pl_data[slice], slice_pl_sop[slice], slice_pl_eop[slice],
                       slice_pl_queue[slice], slice_pl_len[slice]})
    );

    // HOST-WRITE REGISTERS
    // hw_ready arrives late, so it reaches only the stage's pointers, and the
    // slice sees a registered ready. The stage drains under BIST too, because
    // a raised hw_valid must stay until its transfer.
    rxp_skid #(
      .WIDTH (WRITE_BITS)
    ) u_hw_stage (
      .clk           (top_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .accept_enable (core_rst_n),
      .in_valid      (slice_hw_valid[slice]),
      .in_ready      (slice_hw_ready[slice]),
      .in_data       ({slice_hw_data[slice], slice_hw_addr[slice], slice_hw_first[slice],
                       slice_hw_last[slice], slice_hw_queue[slice], slice_hw_sop[slice],
                       slice_hw_eop[slice], slice_hw_error[slice]}),
      .out_valid     (hw_valid[slice]),
      .out_ready     (hw_ready[slice]),
      .out_data      ({hw_data[slice*LINE_BITS +: LINE_BITS], hw_addr[slice*LINE_ADDR_BITS +: LINE_ADDR_BITS],
                       hw_first[slice*6 +: 6], hw_last[slice*6 +: 6],
                       hw_queue[slice*QUEUE_BITS +: QUEUE_BITS], hw_sop[slice], hw_eop[slice],
                       hw_error[slice]})
    );

    // REPORT REGISTERS
    // The ring index's choice of op starts from the report at the head.
    rxp_skid #(
      .WIDTH           (REPORT_BITS),
      .OUTPUT_REGISTER (1'b1)
    ) u_qr_stage (
      .clk           (top_clk),
      .rst_n         (datapath_rst_n),
      .test_mode     (test_mode),
      .accept_enable (reports_accept),
      .in_valid      (qr_valid[slice]),
      .in_ready      (qr_ready[slice]),
      .in_data       ({qr_queue[slice], qr_count[slice], qr_flush[slice]}),
      .out_valid     (report_valid),
      .out_ready     (report_ready),
      .out_data      ({report_queue, report_count, report_flush})
    );

    // RING INDEX
    rxp_ring_index #(
      .SLICE         (slice),
      .REQUEST_DEPTH (REQUEST_DEPTH)
    ) u_ring_index (
      .clk              (top_clk),
      .rst_n            (datapath_rst_n),
      .bist_rst_n       (core_rst_n),
      .test_mode        (test_mode),
      .shift            (macro_shift),
      .cfg_valid        (cfg_valid[slice]),
      .cfg_op           (cfg_op),
      .cfg_queue        (cfg_queue),
      .cfg_base         (cfg_base),
      .cfg_ring_code    (cfg_ring_code),
      .cfg_size_code    (cfg_size_code),
      .cfg_enable       (cfg_enable),
      .cfg_producer     (cfg_producer),
      .cfg_done         (cfg_done[slice]),
      .report_valid     (report_valid),
      .report_ready     (report_ready),
      .report_queue     (report_queue),
      .report_count     (report_count),
      .report_flush     (report_flush),
      .look_valid       (look_valid[slice]),
      .look_row         (look_row[slice]),
      .look_half        (look_half[slice]),
      .look_take        (look_take[slice]),
      .look_write       (look_write[slice]),
      .look_write_row   (look_write_row[slice]),
      .look_write_half  (look_write_half[slice]),
      .request_enable   (request_enable),
      .request_push     (request_push[slice]),
      .request_base     (request_base[slice]),
      .request_position (request_position[slice]),
      .request_count    (request_count[slice]),
      .request_tag      (request_tag[slice]),
      .request_pop      (request_pop[slice]),
      .read_epoch       (read_epoch),
      .request_reserved (request_reserved[slice]),
      .drain_request    (drain_request[slice]),
      .item_valid       (item_valid[slice]),
      .item_op          (item_op),
      .item_queue       (item_queue),
      .item_slot        (item_slot),
      .item_gen         (item_gen),
      .item_data        (item_data),
      .item_pop         (item_load[slice]),
      .swept            (ring_swept[slice]),
      .idle             (ring_idle[slice]),
      .bist_run         (bist_run),
      .bist_done        (engine_done[slice]),
      .bist_fail        (engine_fail[slice])
    );

    // FILL REGISTERS
    rxp_fill_port u_fill_port (
      .clk        (top_clk),
      .rst_n      (datapath_rst_n),
      .test_mode  (test_mode),
      .bus_load   (bus_load[slice]),
      .bus_queue  (bus_queue),
      .bus_gen    (bus_gen),
      .bus_slot   (bus_slot),
      .bus_count  (bus_count),
      .bus_data   (bus_data),
      .item_load  (item_load[slice]),
      .item_op    (item_op),
      .item_queue (item_queue),
      .item_slot  (item_slot),
      .item_gen   (item_gen),
      .item_data  (item_data),
      .free       (port_free[slice]),
      .fl_valid   (fl_valid[slice]),
      .fl_ready   (fl_ready[slice]),
      .fl_op      (fl_op[slice]),
      .fl_queue   (fl_queue[slice]),
      .fl_slot    (fl_slot[slice]),
      .fl_gen     (fl_gen[slice]),
      .fl_data    (fl_data[slice])
    );

    // DROP COUNTER REGISTER
    always_ff @(posedge top_clk) begin
      st_drop_count[slice*DROP_COUNT_BITS +: DROP_COUNT_BITS] <= slice_drop_count[slice];
    end
  end

  // SLICES
  rxp_slice u_slice0 (
    .clk           (slice_clk[0]),
    .rst_n         (core_rst_n),
    .pl_valid      (slice_pl_valid[0]),
    .pl_ready      (slice_pl_ready[0]),
    .pl_data       (slice_pl_data[0]),
    .pl_sop        (slice_pl_sop[0]),
    .pl_eop        (slice_pl_eop[0]),
    .pl_queue      (slice_pl_queue[0]),
    .pl_len        (slice_pl_len[0]),
    .hw_valid      (slice_hw_valid[0]),
    .hw_ready      (slice_hw_ready[0]),
    .hw_data       (slice_hw_data[0]),
    .hw_addr       (slice_hw_addr[0]),
    .hw_first      (slice_hw_first[0]),
    .hw_last       (slice_hw_last[0]),
    .hw_queue      (slice_hw_queue[0]),
    .hw_sop        (slice_hw_sop[0]),
    .hw_eop        (slice_hw_eop[0]),
    .hw_error      (slice_hw_error[0]),
    .fl_valid      (fl_valid[0]),
    .fl_ready      (fl_ready[0]),
    .fl_op         (fl_op[0]),
    .fl_queue      (fl_queue[0]),
    .fl_slot       (fl_slot[0]),
    .fl_gen        (fl_gen[0]),
    .fl_data       (fl_data[0]),
    .qr_valid      (qr_valid[0]),
    .qr_ready      (qr_ready[0]),
    .qr_queue      (qr_queue[0]),
    .qr_count      (qr_count[0]),
    .qr_flush      (qr_flush[0]),
    .bist_run      (bist_run),
    .bist_busy     (slice_bist_busy[0]),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[0]),
    .st_drop_count (slice_drop_count[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0])
  );

  rxp_slice u_slice1 (
    .clk           (slice_clk[1]),
    .rst_n         (core_rst_n),
    .pl_valid      (slice_pl_valid[1]),
    .pl_ready      (slice_pl_ready[1]),
    .pl_data       (slice_pl_data[1]),
    .pl_sop        (slice_pl_sop[1]),
    .pl_eop        (slice_pl_eop[1]),
    .pl_queue      (slice_pl_queue[1]),
    .pl_len        (slice_pl_len[1]),
    .hw_valid      (slice_hw_valid[1]),
    .hw_ready      (slice_hw_ready[1]),
    .hw_data       (slice_hw_data[1]),
    .hw_addr       (slice_hw_addr[1]),
    .hw_first      (slice_hw_first[1]),
    .hw_last       (slice_hw_last[1]),
    .hw_queue      (slice_hw_queue[1]),
    .hw_sop        (slice_hw_sop[1]),
    .hw_eop        (slice_hw_eop[1]),
    .hw_error      (slice_hw_error[1]),
    .fl_valid      (fl_valid[1]),
    .fl_ready      (fl_ready[1]),
    .fl_op         (fl_op[1]),
    .fl_queue      (fl_queue[1]),
    .fl_slot       (fl_slot[1]),
    .fl_gen        (fl_gen[1]),
    .fl_data       (fl_data[1]),
    .qr_valid      (qr_valid[1]),
    .qr_ready      (qr_ready[1]),
    .qr_queue      (qr_queue[1]),
    .qr_count      (qr_count[1]),
    .qr_flush      (qr_flush[1]),
    .bist_run      (bist_run),
    .bist_busy     (slice_bist_busy[1]),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[1]),
    .st_drop_count (slice_drop_count[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16])
  );

  rxp_slice u_slice2 (
    .clk           (slice_clk[2]),
    .rst_n         (core_rst_n),
    .pl_valid      (slice_pl_valid[2]),
    .pl_ready      (slice_pl_ready[2]),
    .pl_data       (slice_pl_data[2]),
    .pl_sop        (slice_pl_sop[2]),
    .pl_eop        (slice_pl_eop[2]),
    .pl_queue      (slice_pl_queue[2]),
    .pl_len        (slice_pl_len[2]),
    .hw_valid      (slice_hw_valid[2]),
    .hw_ready      (slice_hw_ready[2]),
    .hw_data       (slice_hw_data[2]),
    .hw_addr       (slice_hw_addr[2]),
    .hw_first      (slice_hw_first[2]),
    .hw_last       (slice_hw_last[2]),
    .hw_queue      (slice_hw_queue[2]),
    .hw_sop        (slice_hw_sop[2]),
    .hw_eop        (slice_hw_eop[2]),
    .hw_error      (slice_hw_error[2]),
    .fl_valid      (fl_valid[2]),
    .fl_ready      (fl_ready[2]),
    .fl_op         (fl_op[2]),
    .fl_queue      (fl_queue[2]),
    .fl_slot       (fl_slot[2]),
    .fl_gen        (fl_gen[2]),
    .fl_data       (fl_data[2]),
    .qr_valid      (qr_valid[2]),
    .qr_ready      (qr_ready[2]),
    .qr_queue      (qr_queue[2]),
    .qr_count      (qr_count[2]),
    .qr_flush      (qr_flush[2]),
    .bist_run      (bist_run),
    .bist_busy     (slice_bist_busy[2]),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[2]),
    .st_drop_count (slice_drop_count[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32])
  );

  rxp_slice u_slice3 (
    .clk           (slice_clk[3]),
    .rst_n         (core_rst_n),
    .pl_valid      (slice_pl_valid[3]),
    .pl_ready      (slice_pl_ready[3]),
    .pl_data       (slice_pl_data[3]),
    .pl_sop        (slice_pl_sop[3]),
    .pl_eop        (slice_pl_eop[3]),
    .pl_queue      (slice_pl_queue[3]),
    .pl_len        (slice_pl_len[3]),
    .hw_valid      (slice_hw_valid[3]),
    .hw_ready      (slice_hw_ready[3]),
    .hw_data       (slice_hw_data[3]),
    .hw_addr       (slice_hw_addr[3]),
    .hw_first      (slice_hw_first[3]),
    .hw_last       (slice_hw_last[3]),
    .hw_queue      (slice_hw_queue[3]),
    .hw_sop        (slice_hw_sop[3]),
    .hw_eop        (slice_hw_eop[3]),
    .hw_error      (slice_hw_error[3]),
    .fl_valid      (fl_valid[3]),
    .fl_ready      (fl_ready[3]),
    .fl_op         (fl_op[3]),
    .fl_queue      (fl_queue[3]),
    .fl_slot       (fl_slot[3]),
    .fl_gen        (fl_gen[3]),
    .fl_data       (fl_data[3]),
    .qr_valid      (qr_valid[3]),
    .qr_ready      (qr_ready[3]),
    .qr_queue      (qr_queue[3]),
    .qr_count      (qr_count[3]),
    .qr_flush      (qr_flush[3]),
    .bist_run      (bist_run),
    .bist_busy     (slice_bist_busy[3]),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[3]),
    .st_drop_count (slice_drop_count[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48])
  );

  // The top's scan group is stitched after placement.
  assign scan_out[SCAN_PORT_BITS-1:SLICES*SCAN_CHAINS] = '0;

endmodule

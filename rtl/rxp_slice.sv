// One slice of Aspiring-RXP, serving 512 receive queues and one payload stream.
module rxp_slice
  import rxp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // PAYLOAD
  input  logic                       pl_valid,
  output logic                       pl_ready,
  input  logic [BEAT_BITS-1:0]       pl_data,
  input  logic                       pl_sop,
  input  logic                       pl_eop,
  input  logic [QUEUE_BITS-1:0]      pl_queue,
  input  logic [LEN_BITS-1:0]        pl_len,

  // HOST WRITES
  output logic                       hw_valid,
  input  logic                       hw_ready,
  output logic [LINE_BITS-1:0]       hw_data,
  output logic [LINE_ADDR_BITS-1:0]  hw_addr,
  output logic [5:0]                 hw_first,
  output logic [5:0]                 hw_last,
  output logic [QUEUE_BITS-1:0]      hw_queue,
  output logic                       hw_sop,
  output logic                       hw_eop,
  output logic                       hw_error,

  // FILLS AND NOTICES
  input  logic                       fl_valid,
  output logic                       fl_ready,
  input  logic [1:0]                 fl_op,
  input  logic [QUEUE_BITS-1:0]      fl_queue,
  input  logic [SLOT_BITS-1:0]       fl_slot,
  input  logic [GEN_BITS-1:0]        fl_gen,
  input  logic [DESC_BITS-1:0]       fl_data,

  // CONSUMPTION REPORTS
  output logic                       qr_valid,
  input  logic                       qr_ready,
  output logic [QUEUE_BITS-1:0]      qr_queue,
  output logic [COUNT_BITS-1:0]      qr_count,
  output logic                       qr_flush,

  // MEMORY BIST
  input  logic                       bist_run,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic [2*DESC_PER_QUEUE:0]  bist_fail,

  output logic [DROP_COUNT_BITS-1:0] st_drop_count,

  // SCAN
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int DESC_MACROS = 2 * DESC_PER_QUEUE;
  localparam int ENGINES = DESC_MACROS + 1;

  // Chains are stitched after synthesis, which also connects scan_en and scan_in.
  assign scan_out = '0;

  // MACROS IN SHIFT
  // scan_en is the top's sampled copy, so the macros change mode with the
  // scan flops.
  logic macro_shift;

  assign macro_shift = test_mode & scan_en;

  // MODE
  logic               accepting;
  logic               accepting_next;
  logic               sweep;
  logic               sweep_last;
  logic               pipeline_idle;
  logic               engine_run;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_fail;

  rxp_slice_control #(
    .ENGINES (ENGINES)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_run      (bist_run),
    .pipeline_idle (pipeline_idle),
    .sweep_last    (sweep_last),
    .engine_busy   (engine_busy),
    .engine_done   (engine_done),
    .accepting      (accepting),
    .accepting_next (accepting_next),
    .sweep         (sweep),
    .engine_run    (engine_run),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done)
  );

  assign bist_fail = engine_fail;

  // INGRESS
  logic                      take_open;
  logic                      take_request;
  logic                      take_first;
  logic [QUEUE_BITS-1:0]     take_queue;
  logic [1:0]                take_entry;
  logic                      result_valid;
  logic [1:0]                result_entry;
  logic                      result_taken;
  logic [SLOT_BITS-1:0]      result_slot;
  logic                      result_parity;
  logic [SIZE_CODE_BITS-1:0] result_size;
  logic                      flow;
  logic                      beat_valid;
  logic                      beat_sop;
  logic                      beat_eop;
  logic                      beat_attached;
  logic [4:0]                beat_tail;
  logic [BEAT_BITS-1:0]      beat_data;

  rxp_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .accepting     (accepting),
    .pl_valid      (pl_valid),
    .pl_ready      (pl_ready),
    .pl_data       (pl_data),
    .pl_sop        (pl_sop),
    .pl_eop        (pl_eop),
    .pl_queue      (pl_queue),
    .pl_tail       (pl_len[4:0]),
    .take_open     (take_open),
    .take_request  (take_request),
    .take_first    (take_first),
    .take_queue    (take_queue),
    .take_entry    (take_entry),
    .result_valid  (result_valid),
    .result_entry  (result_entry),
    .result_taken  (result_taken),
    .result_size   (result_size),
    .flow          (flow),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_attached (beat_attached),
    .beat_tail     (beat_tail),
    .beat_data     (beat_data)
  );

  // TAKE QUEUE
  logic                  issue_waiting;
  logic                  issue_fresh;
  logic                  issue_first;
  logic [QUEUE_BITS-1:0] issue_queue;
  logic [1:0]            issue_entry;
  logic                  issue_grant;
  logic                  outcome_valid;
  logic                  outcome_pause;
  logic [1:0]            outcome_entry;
  logic [DESC_BITS-1:0]  result_desc;
  logic                  head_done;
  logic                  head_taken;
  logic [QUEUE_BITS-1:0] head_queue;
  logic [DESC_BITS-1:0]  head_desc;
  logic                  consume;

  rxp_take_queue u_take_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .request_valid  (take_request),
    .request_first  (take_first),
    .request_queue  (take_queue),
    .request_open   (take_open),
    .request_entry  (take_entry),
    .issue_waiting  (issue_waiting),
    .issue_fresh    (issue_fresh),
    .issue_first    (issue_first),
    .issue_queue    (issue_queue),
    .issue_entry    (issue_entry),
    .issue_grant    (issue_grant),
    .outcome_valid  (outcome_valid),
    .outcome_pause  (outcome_pause),
    .outcome_entry  (outcome_entry),
    .result_valid   (result_valid),
    .result_entry   (result_entry),
    .result_taken   (result_taken),
    .result_desc    (result_desc),
    .head_done      (head_done),
    .head_taken     (head_taken),
    .head_queue     (head_queue),
    .head_desc      (head_desc),
    .consume        (consume)
  );

  // CACHE STATE
  logic                  desc_read;
  logic                  desc_write;
  logic [QUEUE_BITS-1:0] desc_queue;
  logic [SLOT_BITS-1:0]  desc_slot;
  logic [DESC_BITS-1:0]  desc_wdata;
  logic                  count_inc;
  logic                  count_clear;
  logic [QUEUE_BITS-1:0] count_queue;
  logic                  state_ren;
  logic [6:0]            state_raddr;
  logic [63:0]           state_rdata;
  logic                  state_wen;
  logic [6:0]            state_waddr;
  logic [63:0]           state_wdata;
  logic [63:0]           state_wmask;

  rxp_cache_state u_cache_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_op         (fl_op),
    .fl_queue      (fl_queue),
    .fl_slot       (fl_slot),
    .fl_gen        (fl_gen),
    .fl_data       (fl_data),
    .accepting      (accepting),
    .accepting_next (accepting_next),
    .sweep         (sweep),
    .sweep_last    (sweep_last),
    .idle          (pipeline_idle),
    .take_waiting  (issue_waiting),
    .take_fresh    (issue_fresh),
    .take_first    (issue_first),
    .take_queue    (issue_queue),
    .take_entry    (issue_entry),
    .take_grant    (issue_grant),
    .outcome_valid (outcome_valid),
    .outcome_pause (outcome_pause),
    .outcome_entry (outcome_entry),
    .result_valid  (result_valid),
    .result_entry  (result_entry),
    .result_taken  (result_taken),
    .result_slot   (result_slot),
    .result_parity (result_parity),
    .result_size   (result_size),
    .desc_read     (desc_read),
    .desc_write    (desc_write),
    .desc_queue    (desc_queue),
    .desc_slot     (desc_slot),
    .desc_wdata    (desc_wdata),
    .count_inc     (count_inc),
    .count_clear   (count_clear),
    .count_queue   (count_queue),
    .state_ren     (state_ren),
    .state_raddr   (state_raddr),
    .state_rdata   (state_rdata),
    .state_wen     (state_wen),
    .state_waddr   (state_waddr),
    .state_wdata   (state_wdata),
    .state_wmask   (state_wmask)
  );

  // STATE MACRO AND ITS BIST
  logic       state_bist_active;
  logic       state_bist_ce;
  logic       state_bist_we;
  logic [6:0] state_bist_addr;
  logic [63:0] state_bist_wdata;

  rxp_sram_1r1w_128x64 u_state_ram (
    .clk         (clk),
    .shift       (macro_shift),
    .ren         (state_ren),
    .raddr       (state_raddr),
    .rdata       (state_rdata),
    .wen         (state_wen),
    .waddr       (state_waddr),
    .wdata       (state_wdata),
    .wmask       (state_wmask),
    .bist_active (state_bist_active),
    .bist_ce     (state_bist_ce),
    .bist_we     (state_bist_we),
    .bist_addr   (state_bist_addr),
    .bist_wdata  (state_bist_wdata)
  );

  rxp_mbist #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .ROWS      (128)
  ) u_state_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (engine_run),
    .bist_active (state_bist_active),
    .bist_ce     (state_bist_ce),
    .bist_we     (state_bist_we),
    .bist_addr   (state_bist_addr),
    .bist_wdata  (state_bist_wdata),
    .rdata       (state_rdata),
    .busy        (engine_busy[0]),
    .done        (engine_done[0]),
    .fail        (engine_fail[0])
  );

  // DESCRIPTOR CACHE
  logic [DESC_MACROS-1:0]                desc_ce;
  logic [DESC_MACROS-1:0]                desc_we;
  logic [7:0]                            desc_addr;
  logic [DESC_BITS-1:0]                  desc_macro_wdata;
  logic [DESC_MACROS-1:0][DESC_BITS-1:0] desc_rdata;

  rxp_desc_cache u_desc_cache (
    .read          (desc_read),
    .write         (desc_write),
    .queue         (desc_queue),
    .slot          (desc_slot),
    .wdata         (desc_wdata),
    .select_slot   (result_slot),
    .select_parity (result_parity),
    .desc          (result_desc),
    .macro_ce      (desc_ce),
    .macro_we      (desc_we),
    .macro_addr    (desc_addr),
    .macro_wdata   (desc_macro_wdata),
    .macro_rdata   (desc_rdata)
  );

  for (genvar index = 0; index < DESC_MACROS; index++) begin : g_desc
    logic                 bist_active;
    logic                 bist_ce;
    logic                 bist_we;
    logic [7:0]           bist_addr;
    logic [DESC_BITS-1:0] bist_wdata;

    rxp_sram_256x64 u_desc_ram (
      .clk         (clk),
      .shift       (macro_shift),
      .ce          (desc_ce[index]),
      .we          (desc_we[index]),
      .addr        (desc_addr),
      .wdata       (desc_macro_wdata),
      .rdata       (desc_rdata[index]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    rxp_mbist #(
      .ADDR_BITS (8),
      .DATA_BITS (DESC_BITS),
      .ROWS      (256)
    ) u_desc_bist (
      .clk         (clk),
      .rst_n       (rst_n),
      .run         (engine_run),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (desc_rdata[index]),
      .busy        (engine_busy[index+1]),
      .done        (engine_done[index+1]),
      .fail        (engine_fail[index+1])
    );
  end

  // SPLIT
  logic                      write_ready;
  logic                      write_valid;
  logic [LINE_ADDR_BITS-1:0] write_line;
  logic [5:0]                write_start;
  logic [5:0]                write_count;
  logic                      write_sop;
  logic                      write_eop;
  logic                      write_error;
  logic                      write_final;
  logic                      write_fresh;
  logic [QUEUE_BITS-1:0]     write_queue;

  rxp_split u_split (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_attached (beat_attached),
    .beat_tail     (beat_tail),
    .flow          (flow),
    .head_done     (head_done),
    .head_taken    (head_taken),
    .head_queue    (head_queue),
    .head_desc     (head_desc),
    .consume       (consume),
    .write_ready   (write_ready),
    .write_valid   (write_valid),
    .write_line    (write_line),
    .write_start   (write_start),
    .write_count   (write_count),
    .write_sop     (write_sop),
    .write_eop     (write_eop),
    .write_error   (write_error),
    .write_final   (write_final),
    .write_fresh   (write_fresh),
    .write_queue   (write_queue),
    .drop_count    (st_drop_count)
  );

  // ROTATOR AND LINE MERGE
  rxp_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (write_valid),
    .in_ready  (write_ready),
    .in_data   (beat_data),
    .in_line   (write_line),
    .in_start  (write_start),
    .in_count  (write_count),
    .in_sop    (write_sop),
    .in_eop    (write_eop),
    .in_error  (write_error),
    .in_final  (write_final),
    .in_fresh  (write_fresh),
    .in_queue  (write_queue),
    .hw_valid  (hw_valid),
    .hw_ready  (hw_ready),
    .hw_data   (hw_data),
    .hw_addr   (hw_addr),
    .hw_first  (hw_first),
    .hw_last   (hw_last),
    .hw_queue  (hw_queue),
    .hw_sop    (hw_sop),
    .hw_eop    (hw_eop),
    .hw_error  (hw_error)
  );

  // CONSUMPTION REPORTS
  rxp_report u_report (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_all   (sweep),
    .count_inc   (count_inc),
    .count_clear (count_clear),
    .count_queue (count_queue),
    .qr_valid    (qr_valid),
    .qr_ready    (qr_ready),
    .qr_queue    (qr_queue),
    .qr_count    (qr_count),
    .qr_flush    (qr_flush)
  );

endmodule

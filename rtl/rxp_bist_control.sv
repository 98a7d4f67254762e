// BIST sequencing on clk: start edge, request drain, engine run, clearing sweep and status.
module rxp_bist_control
  import rxp_pkg::*;
#(
  parameter int SLICE_FAIL_BITS = SLICES * (2 * DESC_PER_QUEUE + 1),
  parameter int STATUS_BITS = SLICE_FAIL_BITS + SLICES + 4
) (
  input  logic                      clk,
  input  logic                      rst_n,          // core reset, synchronous
  input  logic                      start,          // BIST_CONTROL start bit on tck
  output logic [STATUS_BITS-1:0]    status,         // {fail, pass, done, busy}

  input  logic                      drained,        // no descriptor read outstanding or on dr_
  input  logic                      quiet,          // nothing left to apply or to fill
  input  logic                      swept,          // every ring-index sweep has ended
  input  logic [SLICES-1:0]         slice_busy,
  input  logic [SLICES-1:0]         slice_done,
  input  logic [SLICE_FAIL_BITS-1:0] slice_fail,     // 2D + 1 macros a slice
  input  logic [SLICES:0]           engine_done,    // ring indices, then the completion buffer
  input  logic [SLICES:0]           engine_fail,

  output logic                      issue_enable,
  output logic                      ports_open,
  output logic                      reports_open,   // stays high through QUIET
  output logic                      datapath_rst_n,
  output logic                      bist_run
);

  localparam int FAIL_BITS = SLICE_FAIL_BITS + SLICES + 1;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    QUIET,
    RUN
  } bist_state_t;

  // START EDGE
  // The previous value follows the input through a core reset, so a start bit
  // that stayed set is no new edge after the reset.
  logic start_sync;
  logic start_previous;
  logic start_pending;

  rxp_sync u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (start),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  // STATE
  bist_state_t          state;
  bist_state_t          next_state;
  logic [SLICES-1:0]    slice_busy_q;
  logic                 all_done;
  logic [1:0]           run_age;
  logic                 run_settled;
  logic                 done_flag;
  logic                 pass_flag;
  logic                 busy_flag;
  logic [FAIL_BITS-1:0] fail_flags;

  always_ff @(posedge clk) begin
    slice_busy_q <= slice_busy;
    all_done <= (slice_done == '1) & (engine_done == '1);
  end

  always_comb begin
    next_state = state;
    unique case (state)
      SWEEP: begin
        if (swept && slice_busy_q == '0) begin
          next_state = IDLE;
        end
      end
      IDLE: begin
        if (start_pending) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (!start_sync) begin
          next_state = IDLE;
        end else if (drained) begin
          next_state = QUIET;
        end
      end
      QUIET: begin
        if (!start_sync) begin
          next_state = IDLE;
        end else if (quiet) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (!start_sync || (run_settled && all_done)) begin
          next_state = SWEEP;
        end
      end
      default: next_state = SWEEP;
    endcase
  end

  // The done inputs are read only from the fourth cycle of a run, when every
  // engine has seen bist_run rise and cleared a done flag of an earlier run.
  assign run_settled = (run_age == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      start_pending <= 1'b0;
      run_age <= '0;
      done_flag <= 1'b0;
      pass_flag <= 1'b0;
      busy_flag <= 1'b1;
      fail_flags <= '0;
      issue_enable <= 1'b0;
      ports_open <= 1'b0;
      reports_open <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      state <= next_state;
      if (start_sync && !start_previous) begin
        start_pending <= 1'b1;
      end else if (!start_sync || state == DRAIN) begin
        start_pending <= 1'b0;
      end
      if (state != RUN) begin
        run_age <= '0;
      end else if (!run_settled) begin
        run_age <= run_age + 1'b1;
      end
      if (state == IDLE && next_state == DRAIN) begin
        done_flag <= 1'b0;
        pass_flag <= 1'b0;
        fail_flags <= '0;
      end else if (state == RUN && run_settled && all_done) begin
        done_flag <= 1'b1;
        pass_flag <= ({engine_fail, slice_fail} == '0);
        fail_flags <= {engine_fail, slice_fail};
      end
      busy_flag <= (next_state != IDLE);
      issue_enable <= (next_state == IDLE);
      ports_open <= (next_state == IDLE) | (next_state == DRAIN);
      // A configuration held at the head of the stream waits for a flush
      // report, and QUIET waits for the stream to empty, so reports are
      // taken until the run starts.
      reports_open <= (next_state == IDLE) | (next_state == DRAIN) | (next_state == QUIET);
      bist_run <= (next_state == RUN);
    end
  end

  // The datapath is held in reset while the engines own the macros, and the
  // clearing sweep runs when it is released.
  assign datapath_rst_n = rst_n & !bist_run;

  // STATUS
  // Every status bit comes straight from a register, because the TAP takes
  // each one through a synchronizer on tck, and a decoded bit could glitch
  // while the state changes.
  assign status = {fail_flags, pass_flag, done_flag, busy_flag};

endmodule

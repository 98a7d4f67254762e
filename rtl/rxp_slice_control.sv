// Operating mode of the slice, from the clearing sweep through traffic to memory BIST and back.
module rxp_slice_control #(
  parameter int ENGINES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_run,
  input  logic               pipeline_idle,
  input  logic               sweep_last,
  input  logic [ENGINES-1:0] engine_busy,
  input  logic [ENGINES-1:0] engine_done,

  output logic               accepting,       // readys may rise and operations issue
  output logic               accepting_next,
  output logic               sweep,
  output logic               engine_run,
  output logic               bist_busy,       // BIST, its drain, or a clearing sweep
  output logic               bist_done
);

  typedef enum logic [2:0] {
    MODE_SWEEP,     // after a core reset
    MODE_TRAFFIC,
    MODE_DRAIN,     // operations in flight finish before BIST takes the macros
    MODE_TEST,
    MODE_CLEAR      // sweep after BIST
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic  run_before;
  logic  start;
  logic  start_pending;
  logic  armed;

  // A reset loads the edge detector with bist_run itself, so a run held high across a reset starts nothing.
  assign start = bist_run & ~run_before;

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_SWEEP, MODE_CLEAR: begin
        if (sweep_last) begin
          mode_next = (bist_run && (start || start_pending)) ? MODE_DRAIN : MODE_TRAFFIC;
        end
      end
      MODE_TRAFFIC: begin
        if (start) begin
          mode_next = MODE_DRAIN;
        end
      end
      MODE_DRAIN: begin
        if (pipeline_idle) begin
          mode_next = bist_run ? MODE_TEST : MODE_CLEAR;
        end
      end
      MODE_TEST: begin
        // The engines turn busy one cycle after run rises, hence the arming cycle. A stopped run
        // leaves only when the engines have let go of the macros, so the sweep reaches every row.
        if (armed && !(|engine_busy)) begin
          mode_next = MODE_CLEAR;
        end
      end
      default: begin
        mode_next = MODE_SWEEP;
      end
    endcase
  end

  assign accepting_next = mode_next == MODE_TRAFFIC;

  // Outputs come straight from registers because they leave the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_SWEEP;
      run_before <= bist_run;
      start_pending <= 1'b0;
      armed <= 1'b0;
      bist_done <= 1'b0;
      accepting <= 1'b0;
      sweep <= 1'b1;
      engine_run <= 1'b0;
      bist_busy <= 1'b1;
    end else begin
      mode <= mode_next;
      run_before <= bist_run;
      armed <= mode == MODE_TEST;
      accepting <= accepting_next;
      sweep <= (mode_next == MODE_SWEEP) | (mode_next == MODE_CLEAR);
      engine_run <= (mode_next == MODE_TEST) & bist_run;
      bist_busy <= mode_next != MODE_TRAFFIC;

      if (!bist_run || sweep_last) begin
        start_pending <= 1'b0;
      end else if (start && (mode == MODE_SWEEP || mode == MODE_CLEAR)) begin
        start_pending <= 1'b1;
      end

      if (start) begin
        bist_done <= 1'b0;
      end else if (mode == MODE_TEST && mode_next == MODE_CLEAR) begin
        bist_done <= bist_run & (&engine_done);
      end
    end
  end

  // INVARIANTS
  property accept_only_in_traffic;
    @(posedge clk) disable iff (!rst_n)
      accepting |-> !sweep && !engine_run && !bist_busy;
  endproperty

  assert property (accept_only_in_traffic);

endmodule

// Operating mode of the slice: clearing sweep, traffic, and memory BIST with its drain and sweep.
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

  output logic               accepting,      // readys may rise and operations issue
  output logic               sweep,
  output logic               engine_run,
  output logic               bist_busy,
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
  logic  run_before;
  logic  start;
  logic  start_pending;
  logic  armed;

  // A reset loads the edge detector with bist_run itself, so a run held high across a reset starts nothing.
  assign start = bist_run & ~run_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_SWEEP;
      run_before <= bist_run;
      start_pending <= 1'b0;
      armed <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      run_before <= bist_run;
      armed <= mode == MODE_TEST;

      if (start) begin
        bist_done <= 1'b0;
      end

      case (mode)
        MODE_SWEEP, MODE_CLEAR: begin
          if (!bist_run) begin
            start_pending <= 1'b0;
          end else if (start) begin
            start_pending <= 1'b1;
          end
          if (sweep_last) begin
            mode <= (bist_run && (start || start_pending)) ? MODE_DRAIN : MODE_TRAFFIC;
            start_pending <= 1'b0;
          end
        end
        MODE_TRAFFIC: begin
          if (start) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (pipeline_idle) begin
            mode <= bist_run ? MODE_TEST : MODE_CLEAR;
          end
        end
        MODE_TEST: begin
          // The engines turn busy one cycle after run rises, hence the arming cycle.
          if (!bist_run) begin
            mode <= MODE_CLEAR;
          end else if (armed && !(|engine_busy)) begin
            mode <= MODE_CLEAR;
            bist_done <= &engine_done;
          end
        end
        default: begin
          mode <= MODE_SWEEP;
        end
      endcase
    end
  end

  assign accepting = mode == MODE_TRAFFIC;
  assign sweep = (mode == MODE_SWEEP) | (mode == MODE_CLEAR);
  assign engine_run = mode == MODE_TEST;
  assign bist_busy = (mode == MODE_DRAIN) | (mode == MODE_TEST) | (mode == MODE_CLEAR);

  // INVARIANTS
  property accept_only_in_traffic;
    @(posedge clk) disable iff (!rst_n)
      accepting |-> !sweep && !engine_run;
  endproperty

  assert property (accept_only_in_traffic);

endmodule

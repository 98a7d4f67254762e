// Slice control against a mutated copy, with bist_run low whenever a sweep ends.
module control_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_run,
  input  logic       pipeline_idle,
  input  logic       sweep_last,
  input  logic [4:0] engine_busy,
  input  logic [4:0] engine_done
);

  // COPIES
  logic golden_accepting,      mutant_accepting;
  logic golden_accepting_next, mutant_accepting_next;
  logic golden_sweep,          mutant_sweep;
  logic golden_engine_run,     mutant_engine_run;
  logic golden_bist_busy,      mutant_bist_busy;
  logic golden_bist_done,      mutant_bist_done;

  control_golden u_golden (
    .clk, .rst_n, .bist_run, .pipeline_idle, .sweep_last, .engine_busy, .engine_done,
    .accepting (golden_accepting), .accepting_next (golden_accepting_next), .sweep (golden_sweep),
    .engine_run (golden_engine_run), .bist_busy (golden_bist_busy), .bist_done (golden_bist_done)
  );

  control_mutant u_mutant (
    .clk, .rst_n, .bist_run, .pipeline_idle, .sweep_last, .engine_busy, .engine_done,
    .accepting (mutant_accepting), .accepting_next (mutant_accepting_next), .sweep (mutant_sweep),
    .engine_run (mutant_engine_run), .bist_busy (mutant_bist_busy), .bist_done (mutant_bist_done)
  );

  // FIRST CYCLE IS A RESET
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // TOP'S GUARANTEE
  // The top holds bist_run low in every cycle in which a sweep of the slice ends.
  always @* begin
    assume (!(sweep_last && bist_run));
  end

  // OUTPUTS
  always @* begin
    if (started) begin
      assert (golden_accepting == mutant_accepting);
      assert (golden_accepting_next == mutant_accepting_next);
      assert (golden_sweep == mutant_sweep);
      assert (golden_engine_run == mutant_engine_run);
      assert (golden_bist_busy == mutant_bist_busy);
      assert (golden_bist_done == mutant_bist_done);
    end
  end

endmodule

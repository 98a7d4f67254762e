// March C- engine against a mutated copy: every output must agree in every cycle after a reset.
module mbist_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [63:0] rdata
);

  // COPIES
  logic        golden_bist_active, mutant_bist_active;
  logic        golden_bist_ce,     mutant_bist_ce;
  logic        golden_bist_we,     mutant_bist_we;
  logic [7:0]  golden_bist_addr,   mutant_bist_addr;
  logic [63:0] golden_bist_wdata,  mutant_bist_wdata;
  logic        golden_busy,        mutant_busy;
  logic        golden_done,        mutant_done;
  logic        golden_fail,        mutant_fail;

  mbist_golden u_golden (
    .clk, .rst_n, .run,
    .bist_active (golden_bist_active), .bist_ce (golden_bist_ce), .bist_we (golden_bist_we),
    .bist_addr (golden_bist_addr), .bist_wdata (golden_bist_wdata), .rdata,
    .busy (golden_busy), .done (golden_done), .fail (golden_fail)
  );

  mbist_mutant u_mutant (
    .clk, .rst_n, .run,
    .bist_active (mutant_bist_active), .bist_ce (mutant_bist_ce), .bist_we (mutant_bist_we),
    .bist_addr (mutant_bist_addr), .bist_wdata (mutant_bist_wdata), .rdata,
    .busy (mutant_busy), .done (mutant_done), .fail (mutant_fail)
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

  // OUTPUTS
  always @* begin
    if (started) begin
      assert (golden_bist_active == mutant_bist_active);
      assert (golden_bist_ce == mutant_bist_ce);
      assert (golden_bist_we == mutant_bist_we);
      assert (golden_bist_addr == mutant_bist_addr);
      assert (golden_bist_wdata == mutant_bist_wdata);
      assert (golden_busy == mutant_busy);
      assert (golden_done == mutant_done);
      assert (golden_fail == mutant_fail);
    end
  end

endmodule

// Rotator against a mutated copy: host writes must agree wherever the interface defines them.
module rotator_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [57:0]  in_line,
  input  logic [5:0]   in_start,
  input  logic [5:0]   in_count,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_error,
  input  logic         in_final,
  input  logic         in_fresh,
  input  logic [8:0]   in_queue,
  input  logic         hw_ready
);

  // COPIES
  logic         golden_in_ready,  mutant_in_ready;
  logic         golden_hw_valid,  mutant_hw_valid;
  logic [511:0] golden_hw_data,   mutant_hw_data;
  logic [57:0]  golden_hw_addr,   mutant_hw_addr;
  logic [5:0]   golden_hw_first,  mutant_hw_first;
  logic [5:0]   golden_hw_last,   mutant_hw_last;
  logic [8:0]   golden_hw_queue,  mutant_hw_queue;
  logic         golden_hw_sop,    mutant_hw_sop;
  logic         golden_hw_eop,    mutant_hw_eop;
  logic         golden_hw_error,  mutant_hw_error;

  rotator_golden u_golden (
    .clk, .rst_n, .test_mode (1'b0),
    .in_valid, .in_ready (golden_in_ready), .in_data, .in_line, .in_start, .in_count,
    .in_sop, .in_eop, .in_error, .in_final, .in_fresh, .in_queue,
    .hw_valid (golden_hw_valid), .hw_ready, .hw_data (golden_hw_data), .hw_addr (golden_hw_addr),
    .hw_first (golden_hw_first), .hw_last (golden_hw_last), .hw_queue (golden_hw_queue),
    .hw_sop (golden_hw_sop), .hw_eop (golden_hw_eop), .hw_error (golden_hw_error)
  );

  rotator_mutant u_mutant (
    .clk, .rst_n, .test_mode (1'b0),
    .in_valid, .in_ready (mutant_in_ready), .in_data, .in_line, .in_start, .in_count,
    .in_sop, .in_eop, .in_error, .in_final, .in_fresh, .in_queue,
    .hw_valid (mutant_hw_valid), .hw_ready, .hw_data (mutant_hw_data), .hw_addr (mutant_hw_addr),
    .hw_first (mutant_hw_first), .hw_last (mutant_hw_last), .hw_queue (mutant_hw_queue),
    .hw_sop (mutant_hw_sop), .hw_eop (mutant_hw_eop), .hw_error (mutant_hw_error)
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

  // BEAT STREAM OF THE SPLIT
  // The split offers a beat only while the rotator is ready, and the skid relies on it. A beat that
  // does not start a buffer continues the beat accepted before it, 32 bytes on, so it starts in
  // the other half of a line. The split guarantees both (split_stream.sby).
  always @* begin
    assume (!in_valid || golden_in_ready);
  end

  logic accepted;
  logic seen = 1'b0;
  logic last_upper = 1'b0;

  assign accepted = rst_n & in_valid & golden_in_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (accepted) begin
      seen <= 1'b1;
      last_upper <= in_start[5];
    end
  end

  always @* begin
    if (accepted && !in_fresh) begin
      assume (seen && in_start[5] != last_upper);
    end
  end

  // DEFINED BYTES
  logic [511:0] defined;

  always @* begin
    for (int lane = 0; lane < 64; lane++) begin
      defined[8*lane +: 8] = {8{lane >= golden_hw_first && lane <= golden_hw_last}};
    end
  end

  // OUTPUTS
  always @* begin
    if (started) begin
      assert (golden_in_ready == mutant_in_ready);
      assert (golden_hw_valid == mutant_hw_valid);
      if (golden_hw_valid) begin
        assert (golden_hw_addr == mutant_hw_addr);
        assert (golden_hw_first == mutant_hw_first);
        assert (golden_hw_last == mutant_hw_last);
        assert (golden_hw_queue == mutant_hw_queue);
        assert (golden_hw_sop == mutant_hw_sop);
        assert (golden_hw_eop == mutant_hw_eop);
        assert (golden_hw_error == mutant_hw_error);
        assert (((golden_hw_data ^ mutant_hw_data) & defined) == '0);
      end
    end
  end

endmodule

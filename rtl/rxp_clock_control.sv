// Scan-group clock gates with the shift phase counter and the scan_en hold-off.
module rxp_clock_control (
  input  logic       clk,            // ungated core clock
  input  logic       rst_n,          // synchronous, active low
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] slice_clk,
  output logic       top_clk,
  output logic       shift_phase
);

  localparam int GROUPS = rxp_pkg::SCAN_GROUPS;
  localparam int TOP_GROUP = GROUPS - 1;
  localparam int HOLD_CYCLES = 8;

  logic [2:0]        phase;
  logic [2:0]        next_phase;
  logic              round_end;
  logic              scan_en_q;
  logic              scan_en_change;
  logic [2:0]        hold_count;
  logic [2:0]        next_hold_count;
  logic              shift_mode;
  logic              next_shift_mode;
  logic              mode_settled;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] next_group_enable;
  logic [GROUPS-1:0] gate_enable;
  logic              gates_forced_open;

  // PHASE COUNTER
  assign round_end = (phase == 3'(GROUPS - 1));
  assign next_phase = round_end ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= next_phase;
    end
  end

  // SCAN ENABLE HOLD-OFF
  // The change is decoded from the port itself so that the edge that closes
  // the cycle of the change is already held off.
  assign scan_en_change = test_mode & (scan_en ^ scan_en_q);

  always_comb begin
    if (scan_en_change) begin
      next_hold_count = 3'(HOLD_CYCLES - 1);
    end else if (hold_count != 3'd0) begin
      next_hold_count = hold_count - 3'd1;
    end else begin
      next_hold_count = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_q <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      scan_en_q <= scan_en;
      hold_count <= next_hold_count;
    end
  end

  // MODE
  // Shift and capture change only at the end of a round, so every group gets
  // the same number of shift edges. scan_en arrives late in the cycle, and
  // once the hold-off has run out it can only equal scan_en_q, so the
  // registered copy stands in for it everywhere but in the change itself.
  logic                  hold_ending;
  logic                  settled;
  logic [GROUPS-1:0]     group_ready;

  assign hold_ending = (hold_count[2:1] == 2'd0);
  assign settled = !scan_en_change & hold_ending;
  assign next_shift_mode = (round_end && settled) ? (test_mode & scan_en_q) : shift_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_mode <= 1'b0;
    end else begin
      shift_mode <= next_shift_mode;
    end
  end

  // Groups stay off from the end of the hold-off until the mode has caught up
  // at a round boundary.
  assign mode_settled = hold_ending & (round_end | (shift_mode == scan_en_q));

  // GROUP ENABLES
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_ready[group] = mode_settled & (!scan_en_q | next_phase == 3'(group));
      next_group_enable[group] = !test_mode | (!scan_en_change & group_ready[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= '1;
      shift_phase <= 1'b0;
    end else begin
      group_enable <= next_group_enable;
      shift_phase <= test_mode & scan_en_q & !scan_en_change & group_ready[0];
    end
  end

  assign gate_enable = group_enable & {GROUPS{!scan_en_change}};

  // CLOCK GATES
  // The core reset opens every gate, so the synchronous resets below see edges
  // before the enable registers have been reset.
  assign gates_forced_open = !rst_n;

  rxp_clock_gate u_gate_slice0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (gates_forced_open),
    .gated_clk   (slice_clk[0])
  );

  rxp_clock_gate u_gate_slice1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (gates_forced_open),
    .gated_clk   (slice_clk[1])
  );

  rxp_clock_gate u_gate_slice2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (gates_forced_open),
    .gated_clk   (slice_clk[2])
  );

  rxp_clock_gate u_gate_slice3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (gates_forced_open),
    .gated_clk   (slice_clk[3])
  );

  rxp_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (gate_enable[TOP_GROUP]),
    .test_enable (gates_forced_open),
    .gated_clk   (top_clk)
  );

  // ASSERTIONS
  // The scan_en multicycle of the constraints rests on these two properties.
  // Every group stays off for the eight edges that follow a change, counting
  // the edge that first samples it.
  logic gates_off;

  assign gates_off = (gate_enable == '0);

  a_scan_en_hold_off_rise: assert property (
    @(posedge clk) disable iff (!rst_n)
    test_mode && ((scan_en && !$past(scan_en, 1))
       || ($past(scan_en, 1) && !$past(scan_en, 2))
       || ($past(scan_en, 2) && !$past(scan_en, 3))
       || ($past(scan_en, 3) && !$past(scan_en, 4))
       || ($past(scan_en, 4) && !$past(scan_en, 5))
       || ($past(scan_en, 5) && !$past(scan_en, 6))
       || ($past(scan_en, 6) && !$past(scan_en, 7))
       || ($past(scan_en, 7) && !$past(scan_en, 8))) |-> gates_off
  );

  a_scan_en_hold_off_fall: assert property (
    @(posedge clk) disable iff (!rst_n)
    test_mode && ((!scan_en && $past(scan_en, 1))
       || (!$past(scan_en, 1) && $past(scan_en, 2))
       || (!$past(scan_en, 2) && $past(scan_en, 3))
       || (!$past(scan_en, 3) && $past(scan_en, 4))
       || (!$past(scan_en, 4) && $past(scan_en, 5))
       || (!$past(scan_en, 5) && $past(scan_en, 6))
       || (!$past(scan_en, 6) && $past(scan_en, 7))
       || (!$past(scan_en, 7) && $past(scan_en, 8))) |-> gates_off
  );

endmodule

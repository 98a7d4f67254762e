// Scan-group clock gates with the shift phase counter and the scan_en hold-off.
module rxp_clock_control (
  input  logic       clk,            // ungated core clock
  input  logic       rst_n,          // synchronous, active low
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       scan_enable,    // scan_en as sampled at the last edge, for every scan flop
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
  logic              scan_en_sample;
  logic              scan_en_seen;
  logic              scan_en_arriving;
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
  // The port is sampled at every edge, and the scan flops of every group take
  // the sampled copy, scan_enable, so their scan enables change only after an
  // edge, and the edge that samples a change still clocks every group in the
  // old mode. The hold-off is decoded from the two registered copies, so no
  // path runs from the port to a clock gate within the cycle; it holds every
  // group off for the 8 edges after the one that sampled the change, while
  // scan_enable settles everywhere. A change that the port shows but that no
  // edge has sampled yet (scan_en_arriving) only keeps shift_phase low.
  assign scan_enable = scan_en_sample;
  assign scan_en_arriving = test_mode & (scan_en ^ scan_en_sample);
  assign scan_en_change = test_mode & (scan_en_sample ^ scan_en_seen);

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
      scan_en_sample <= 1'b0;
      scan_en_seen <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      scan_en_sample <= scan_en;
      scan_en_seen <= scan_en_sample;
      hold_count <= next_hold_count;
    end
  end

  // MODE
  // Shift and capture change only at the end of a round, so every group gets
  // the same number of shift edges. Once the hold-off has run out scan_en_sample
  // can only equal scan_en_seen, so the older copy stands in for it everywhere
  // but in the change itself.
  logic                  hold_ending;
  logic                  settled;
  logic [GROUPS-1:0]     group_ready;

  assign hold_ending = (hold_count[2:1] == 2'd0);
  assign settled = !scan_en_change & hold_ending;
  assign next_shift_mode = (round_end && settled) ? (test_mode & scan_en_seen) : shift_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_mode <= 1'b0;
    end else begin
      shift_mode <= next_shift_mode;
    end
  end

  // Groups stay off from the end of the hold-off until the mode has caught up
  // at a round boundary.
  assign mode_settled = hold_ending & (round_end | (shift_mode == scan_en_seen));

  // GROUP ENABLES
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_ready[group] = mode_settled & (!scan_en_seen | next_phase == 3'(group));
      next_group_enable[group] = !test_mode | (!scan_en_change & group_ready[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= '1;
      shift_phase <= 1'b0;
    end else begin
      group_enable <= next_group_enable;
      shift_phase <= test_mode & scan_en_seen & !scan_en_change & !scan_en_arriving & group_ready[0];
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
  // The scan_enable multicycle of the constraints rests on these two
  // properties. After the edge that samples a change of scan_en, every group
  // stays off for the next 8 edges, while the new scan_enable spreads.
  logic gates_off;

  assign gates_off = (gate_enable == '0);

  a_scan_en_hold_off_rise: assert property (
    @(posedge clk) disable iff (!rst_n)
    test_mode && (($past(scan_en, 1) && !$past(scan_en, 2))
       || ($past(scan_en, 2) && !$past(scan_en, 3))
       || ($past(scan_en, 3) && !$past(scan_en, 4))
       || ($past(scan_en, 4) && !$past(scan_en, 5))
       || ($past(scan_en, 5) && !$past(scan_en, 6))
       || ($past(scan_en, 6) && !$past(scan_en, 7))
       || ($past(scan_en, 7) && !$past(scan_en, 8))
       || ($past(scan_en, 8) && !$past(scan_en, 9))) |-> gates_off
  );

  a_scan_en_hold_off_fall: assert property (
    @(posedge clk) disable iff (!rst_n)
    test_mode && ((!$past(scan_en, 1) && $past(scan_en, 2))
       || (!$past(scan_en, 2) && $past(scan_en, 3))
       || (!$past(scan_en, 3) && $past(scan_en, 4))
       || (!$past(scan_en, 4) && $past(scan_en, 5))
       || (!$past(scan_en, 5) && $past(scan_en, 6))
       || (!$past(scan_en, 6) && $past(scan_en, 7))
       || (!$past(scan_en, 7) && $past(scan_en, 8))
       || (!$past(scan_en, 8) && $past(scan_en, 9))) |-> gates_off
  );

  // The scan flops see a change of scan_en only after the edge that sampled it.
  a_scan_enable_sampled: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> scan_enable == $past(scan_en, 1)
  );

endmodule

// Shifts a random pattern through every scan chain of a level's netlist.
`timescale 1ns / 1ps

module scan_tb;

`include "chains.svh"

  localparam int EXTRA_SHIFTS = 200;
  localparam int SHIFTS = LONGEST + EXTRA_SHIFTS;
  localparam int TIMEOUT_CYCLES = 5 * (SHIFTS + 20) + 100;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              shift_phase;

  // DEVICE
  // Only the clock, reset and scan ports are driven. In shift every scan flop
  // takes SI, so the functional inputs do not matter.
`ifdef SCAN_TOP
  rxp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .shift_phase (shift_phase)
  );
`else
  rxp_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The slice's clock is driven directly, so every edge shifts.
  assign shift_phase = 1'b1;
`endif

  always #0.5 clk = ~clk;

  // PATTERN
  bit pattern [CHAINS][SHIFTS];
  int shifts [CHAINS];
  int compared [CHAINS];
  int differ [CHAINS];
  int first_difference [CHAINS];
  bit shifting = 1'b0;
  logic [GROUPS:0] phase_history = '0;     // bit g: shift_phase g cycles ago

  initial begin
    foreach (pattern[chain, shift]) begin
      pattern[chain][shift] = 1'($urandom);
    end
    foreach (shifts[chain]) begin
      shifts[chain] = 0;
      compared[chain] = 0;
      differ[chain] = 0;
      first_difference[chain] = -1;
    end
  end

  // SHIFT
  // Group g is clocked by the edge that closes the cycle g cycles after the
  // one in which shift_phase is high. Before each of its group's edges a
  // chain is sampled and given its next bit, both at the falling edge.
  always @(negedge clk) begin
    if (shifting) begin
      phase_history = {phase_history[GROUPS-1:0], shift_phase};
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shift;
        shift = shifts[chain];
        if (!phase_history[chain_group[chain]] || shift > SHIFTS) begin
          continue;
        end
        if (shift >= chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - chain_length[chain]] ^ 1'(chain_inverted[chain]))) begin
            differ[chain]++;
            if (first_difference[chain] < 0) begin
              first_difference[chain] = shift;
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern[chain][shift];
        end
        shifts[chain] = shift + 1;
      end
    end
  end

  // SEQUENCE
  // The reset sets up the top's clock control. Test mode then releases the
  // core reset, and scan_en starts shift at the next round.
  initial begin
    int failed;
    int flops;
    int cycles;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shifting = 1'b1;

    cycles = 0;
    while (cycles < TIMEOUT_CYCLES) begin
      bit done;
      @(posedge clk);
      cycles++;
      done = 1'b1;
      foreach (shifts[chain]) begin
        done &= (shifts[chain] > SHIFTS);
      end
      if (done) begin
        break;
      end
    end

    failed = 0;
    flops = 0;
    foreach (shifts[chain]) begin
      flops += chain_length[chain];
      if (shifts[chain] <= SHIFTS) begin
        $display("chain %0d: %0d of %0d shifts in %0d cycles", chain, shifts[chain], SHIFTS, cycles);
        failed++;
      end else if (differ[chain] != 0) begin
        $display("chain %0d: %0d of %0d bits differ, the first after %0d shifts (length %0d, %s)", chain,
                 differ[chain], compared[chain], first_difference[chain], chain_length[chain],
                 chain_inverted[chain] ? "inverting" : "not inverting");
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts each", CHAINS, flops, SHIFTS);
    end
    $finish;
  end

endmodule

// Checks in four states that no control output is unknown once reset and the clearing sweep are over.
module reset_tb;

  import rxp_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_TIMEOUT = 5000;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic ready_in = 1'b0;    // hw_ready and the other readies, low through reset
  logic sweep_done;
  logic [63:0] watched [string];

  always #0.5 clk = ~clk;
  always #10 tck = ~tck;

  // DEVICE
  // Valids are low and every data input is left unknown, since no output may
  // depend on data that no valid qualifies.
`ifdef RESET_TOP
  logic [SLICES-1:0]                 pl_ready;
  logic [SLICES-1:0]                 hw_valid;
  logic                              dr_valid;
  logic                              cp_ready;
  logic [SLICES*DROP_COUNT_BITS-1:0] st_drop_count;
  logic                              tdo;
  logic                              shift_phase;

  rxp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pl_valid      ('0),
    .pl_ready      (pl_ready),
    .pl_data       ('x),
    .pl_sop        ('x),
    .pl_eop        ('x),
    .pl_queue      ('x),
    .pl_len        ('x),
    .hw_valid      (hw_valid),
    .hw_ready      ({SLICES{ready_in}}),
    .hw_data       (),
    .hw_addr       (),
    .hw_first      (),
    .hw_last       (),
    .hw_queue      (),
    .hw_sop        (),
    .hw_eop        (),
    .hw_error      (),
    .dr_valid      (dr_valid),
    .dr_ready      (ready_in),
    .dr_addr       (),
    .dr_count      (),
    .dr_tag        (),
    .cp_valid      (1'b0),
    .cp_ready      (cp_ready),
    .cp_kind       (1'bx),
    .cp_tag        ('x),
    .cp_count      ('x),
    .cp_data       ('x),
    .st_drop_count (st_drop_count),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'bx),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (),
    .shift_phase   (shift_phase)
  );

  assign sweep_done = (pl_ready === '1) && (cp_ready === 1'b1);

  always_comb begin
    watched["pl_ready"] = 64'(pl_ready);
    watched["hw_valid"] = 64'(hw_valid);
    watched["dr_valid"] = 64'(dr_valid);
    watched["cp_ready"] = 64'(cp_ready);
    watched["st_drop_count"] = 64'(st_drop_count);
    watched["tdo"] = 64'(tdo);
    watched["shift_phase"] = 64'(shift_phase);
  end
`else
  logic                       pl_ready;
  logic                       hw_valid;
  logic                       fl_ready;
  logic                       qr_valid;
  logic [QUEUE_BITS-1:0]      qr_queue;
  logic [COUNT_BITS-1:0]      qr_count;
  logic                       qr_flush;
  logic                       bist_busy;
  logic                       bist_done;
  logic [2*DESC_PER_QUEUE:0]  bist_fail;
  logic [DROP_COUNT_BITS-1:0] st_drop_count;

  rxp_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pl_valid      (1'b0),
    .pl_ready      (pl_ready),
    .pl_data       ('x),
    .pl_sop        (1'bx),
    .pl_eop        (1'bx),
    .pl_queue      ('x),
    .pl_len        ('x),
    .hw_valid      (hw_valid),
    .hw_ready      (ready_in),
    .hw_data       (),
    .hw_addr       (),
    .hw_first      (),
    .hw_last       (),
    .hw_queue      (),
    .hw_sop        (),
    .hw_eop        (),
    .hw_error      (),
    .fl_valid      (1'b0),
    .fl_ready      (fl_ready),
    .fl_op         ('x),
    .fl_queue      ('x),
    .fl_slot       ('x),
    .fl_gen        ('x),
    .fl_data       ('x),
    .qr_valid      (qr_valid),
    .qr_ready      (ready_in),
    .qr_queue      (qr_queue),
    .qr_count      (qr_count),
    .qr_flush      (qr_flush),
    .bist_run      (1'b0),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .st_drop_count (st_drop_count),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      ()
  );

  assign sweep_done = (bist_busy === 1'b0);

  always_comb begin
    watched["pl_ready"] = 64'(pl_ready);
    watched["hw_valid"] = 64'(hw_valid);
    watched["fl_ready"] = 64'(fl_ready);
    watched["qr_valid"] = 64'(qr_valid);
    watched["qr_queue"] = 64'(qr_queue);
    watched["qr_count"] = 64'(qr_count);
    watched["qr_flush"] = 64'(qr_flush);
    watched["bist_busy"] = 64'(bist_busy);
    watched["bist_done"] = 64'(bist_done);
    watched["bist_fail"] = 64'(bist_fail);
    watched["st_drop_count"] = 64'(st_drop_count);
  end
`endif

  // SEQUENCE
  // Both resets are applied together and released at a falling edge. The
  // readies come up with the release, after a reset taken under backpressure.
  initial begin
    int cycles;
    int unknown;
    string first_seen [string];

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    ready_in = 1'b1;

    cycles = 0;
    while (!sweep_done && cycles < SWEEP_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end

    if (!sweep_done) begin
      $error("the clearing sweep had not ended %0d cycles after reset", SWEEP_TIMEOUT);
    end

    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      foreach (watched[name]) begin
        if ($isunknown(watched[name]) && !first_seen.exists(name)) begin
          first_seen[name] = $sformatf("%b at %0t", watched[name], $time);
        end
      end
    end

    unknown = 0;
    foreach (first_seen[name]) begin
      $error("%s is unknown after the sweep: %s", name, first_seen[name]);
      unknown++;
    end
    if (unknown != 0 || !sweep_done) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown, sweep %s after %0d cycles", unknown, watched.size(),
               sweep_done ? "ended" : "not ended", cycles);
    end else begin
      $display("RESET PASS: %0d control outputs known, sweep ended %0d cycles after reset", watched.size(), cycles);
    end
    $finish;
  end

endmodule

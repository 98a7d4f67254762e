// Core reset synchronizer: asserts at once, releases two clocks after rst_n rises.
module rxp_reset_sync (
  input  logic clk,
  input  logic rst_n,          // asynchronous, active low
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan patterns must not reset the core, so test mode holds it released.
  assign sync_rst_n = second_stage | test_mode;

endmodule

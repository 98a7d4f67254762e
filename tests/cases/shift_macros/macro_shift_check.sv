// Checkers of the shift macro case: each counts the enabled edges of one macro
// port while the top bench watches shift (test_mode and the sampled scan
// enable high). The case builds the top bench with this file, so that the bench
// itself never reaches inside the design.
module rxp_macro_shift_check (
  input logic clock,
  input logic enable
);

  import rxp_top_tb_pkg::*;

  initial macro_checkers++;

  always @(posedge clock) begin
    if (macro_watch && enable !== 1'b0) begin
      if (macro_accesses == 0) macro_first_access = $sformatf("%m at %0.1f ns", $realtime);
      macro_accesses++;
    end
  end

endmodule

bind fakeram7_256x256 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeram7_64x256 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeram_256x64 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeregfile_128x64 rxp_macro_shift_check u_read_check (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 rxp_macro_shift_check u_write_check (.clock(wclk), .enable(wen_in));

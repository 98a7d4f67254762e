// Checkers of the shift macro case: each counts the enabled edges of one macro
// port while the top bench watches shift (test_mode and the sampled scan
// enable high), and those in capture mode (test_mode high, scan_en low for
// the 9 edges that its sampling takes and more). The case builds the top bench
// with this file, so that the bench itself never reaches inside the design.
// Macros are idle in shift only: the clearing sweep that runs in the run's
// capture stretch must still write them.
module rxp_macro_shift_check (
  input logic clock,
  input logic enable
);

  import rxp_top_tb_pkg::*;

  initial macro_checkers++;

  bit in_slice = 1'b0;
  bit seen_in_capture = 1'b0;
  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 7 <= path.len(); k++) if (path.substr(k, k + 6) == "u_slice") in_slice = 1'b1;
  end

  always @(posedge clock) begin
    if (rxp_top_tb.test_mode === 1'b1 && rxp_top_tb.scan_en === 1'b0 && capture_edges > SCAN_ENABLE_EDGES && enable === 1'b1) begin
      macro_capture_accesses++;
      if (!seen_in_capture) begin
        seen_in_capture = 1'b1;
        if (in_slice) macro_capture_slice_ports++;
        else macro_capture_top_ports++;
      end
    end
  end

  always @(posedge clock) begin
    if (macro_watch && enable !== 1'b0) begin
      if (macro_accesses == 0) macro_first_access = $sformatf("%m at %0.1f ns", $realtime);
      macro_accesses++;
    end
  end

endmodule

// Edges of clk since test_mode rose with scan_en low, or since scan_en fell.
module rxp_capture_edges;
  import rxp_top_tb_pkg::*;
  always @(posedge rxp_top_tb.clk)
    capture_edges = (rxp_top_tb.test_mode === 1'b1 && rxp_top_tb.scan_en === 1'b0) ? capture_edges + 1 : 0;
endmodule

bind rxp_top_tb rxp_capture_edges u_capture_edges ();

bind fakeram7_256x256 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeram7_64x256 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeram_256x64 rxp_macro_shift_check u_shift_check (.clock(clk), .enable(ce_in | we_in));
bind fakeregfile_128x64 rxp_macro_shift_check u_read_check (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 rxp_macro_shift_check u_write_check (.clock(wclk), .enable(wen_in));

// Single-port 64x256 SRAM wrapper with the memory BIST port.
module rxp_sram_64x256 (
  input  logic         clk,
  input  logic         shift,      // scan shift, holds the macro idle
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,      // valid in the cycle after a read
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (!shift & (bist_active ? bist_ce : ce)),
    .we_in   (!shift & (bist_active ? bist_we : we)),
    .addr_in (bist_active ? bist_addr : addr),
    .wd_in   (bist_active ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule

// Single-port 256x64 SRAM wrapper with the memory BIST port.
module rxp_sram_256x64 (
  input  logic        clk,
  input  logic        shift,      // scan shift, holds the macro idle
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,       // valid in the cycle after a read
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (!shift & (bist_active ? bist_ce : ce)),
    .we_in   (!shift & (bist_active ? bist_we : we)),
    .addr_in (bist_active ? bist_addr : addr),
    .wd_in   (bist_active ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule

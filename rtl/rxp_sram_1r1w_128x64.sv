// Two-port 128x64 register-file wrapper (one read, one masked write) with the memory BIST port.
module rxp_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        shift,       // scan shift, holds the macro idle
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,       // valid in the cycle after a read
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,       // 1 writes the bit
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // BIST drives both ports from one address, reading or writing whole rows
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (!shift & (bist_active ? (bist_ce & ~bist_we) : ren)),
    .raddr_in  (bist_active ? bist_addr : raddr),
    .rdata_out (rdata),
    .wen_in    (!shift & (bist_active ? (bist_ce & bist_we) : wen)),
    .waddr_in  (bist_active ? bist_addr : waddr),
    .wdata_in  (bist_active ? bist_wdata : wdata),
    .wmask_in  (bist_active ? {64{1'b1}} : wmask)
  );

endmodule

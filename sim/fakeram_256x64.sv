// Behavioural model of the fakeram_256x64 macro, with the pin names of its LEF.
module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // Read data is defined only in the cycle after a read, so X marks any other use.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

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

  // FAULT
  // +sram_fault, alone or with a comma list that names this macro, adds a coupling fault: a
  // write that turns row 40 from all zeros to all ones also sets bit 0 of row 20. Only BIST
  // writes whole rows of ones, and March C- sees this fault only in its downward element r0 w1.
  localparam int AGGRESSOR = 40;
  localparam int VICTIM = 20;

  bit faulty;

  function automatic bit named(string names, string name);
    for (int start = 0; start + name.len() <= names.len(); start++) begin
      if (names.substr(start, start + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string names;
    if ($value$plusargs("sram_fault=%s", names)) begin
      faulty = named(names, "fakeram_256x64");
    end else begin
      faulty = $test$plusargs("sram_fault");
    end
  end

  // Read data is defined only in the cycle after a read, so X marks any other use.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      if (faulty && addr_in == 8'(AGGRESSOR) && mem[AGGRESSOR] == '0 && wd_in == '1) begin
        mem[VICTIM][0] <= 1'b1;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

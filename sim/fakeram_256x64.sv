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
  // +sram_stuck=PATH sticks one bit of row 20 at one in the instance whose path ends in PATH,
  // bit 0 or the one that +sram_stuck_bit gives.
  localparam int AGGRESSOR = 40;
  localparam int VICTIM = 20;

  bit faulty;
  bit stuck;
  int stuck_bit;

  function automatic bit named(string names, string name);
    for (int start = 0; start + name.len() <= names.len(); start++) begin
      if (names.substr(start, start + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Escaped names print differently from one simulator to the next, so the
  // path is compared without backslashes and blanks.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] != "\\" && path[k] != " ") plain = {plain, string'(path[k])};
    end
    return plain;
  endfunction

  function automatic bit ends_with(string path, string tail);
    if (tail.len() == 0 || tail.len() > path.len()) return 1'b0;
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  // A block with declarations would add its own scope to %m.
  string names;

  initial begin
    if ($value$plusargs("sram_fault=%s", names)) begin
      faulty = named(names, "fakeram_256x64");
    end else begin
      faulty = $test$plusargs("sram_fault");
    end
    if ($value$plusargs("sram_stuck=%s", names)) begin
      stuck = ends_with(plain_path($sformatf("%m")), names);
      if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (stuck) $display("stuck bit: row %0d bit %0d of %s reads 1", VICTIM, stuck_bit, plain_path($sformatf("%m")));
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
      if (stuck && addr_in == 8'(VICTIM)) begin
        rd_out[stuck_bit] <= 1'b1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// Behavioural model of the fakeregfile_128x64 macro, with the pin names of its LEF.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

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
  logic [63:0] written;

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
      faulty = named(names, "fakeregfile_128x64");
    end else begin
      faulty = $test$plusargs("sram_fault");
    end
    if ($value$plusargs("sram_stuck=%s", names)) begin
      stuck = ends_with(plain_path($sformatf("%m")), names);
      if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (stuck) $display("stuck bit: row %0d bit %0d of %s reads 1", VICTIM, stuck_bit, plain_path($sformatf("%m")));
    end
  end

  // A read of the row being written returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck && raddr_in == 7'(VICTIM)) begin
        rdata_out[stuck_bit] <= 1'b1;
      end
    end else begin
      rdata_out <= 'x;
    end
  end

  assign written = (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= written;
      if (faulty && waddr_in == 7'(AGGRESSOR) && mem[AGGRESSOR] == '0 && written == '1) begin
        mem[VICTIM][0] <= 1'b1;
      end
    end
  end

endmodule

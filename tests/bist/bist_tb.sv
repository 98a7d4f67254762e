// Runs memory BIST through the TAP on the final netlists, with or without a stuck macro bit.
`timescale 1ns/1ps

module bist_tb;

  // TOP PORTS
  logic clk;
  logic rst_n;
  logic [3:0] pl_valid;
  logic [3:0] pl_ready;
  logic [1023:0] pl_data;
  logic [3:0] pl_sop;
  logic [3:0] pl_eop;
  logic [35:0] pl_queue;
  logic [55:0] pl_len;
  logic [3:0] hw_valid;
  logic [3:0] hw_ready;
  logic [2047:0] hw_data;
  logic [231:0] hw_addr;
  logic [23:0] hw_first;
  logic [23:0] hw_last;
  logic [35:0] hw_queue;
  logic [3:0] hw_sop;
  logic [3:0] hw_eop;
  logic [3:0] hw_error;
  logic dr_valid;
  logic dr_ready;
  logic [63:0] dr_addr;
  logic [2:0] dr_count;
  logic [16:0] dr_tag;
  logic cp_valid;
  logic cp_ready;
  logic cp_kind;
  logic [16:0] cp_tag;
  logic [2:0] cp_count;
  logic [255:0] cp_data;
  logic [63:0] st_drop_count;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [95:0] scan_in;
  logic [95:0] scan_out;
  logic shift_phase;

  rxp_top dut (.*);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_8001;
  localparam int STATUS_BITS = 28;
  localparam int FAIL_BITS = 25;
  localparam longint LIMIT_CYCLES = 200000;

  // CLOCKS
  // tck runs at a twentieth of clk's rate and off its edges, as in the RTL bench.
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #10 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CASE
  string case_name;
  string summary;
  logic [FAIL_BITS-1:0] expected;

  function automatic logic [FAIL_BITS-1:0] fail_bits_of(string name);
    case (name)
      "fault_free": return '0;
      "cache_state": return FAIL_BITS'(1) << 5;      // slice 1, macro 0
      "descriptor": return FAIL_BITS'(1) << 14;      // slice 2, macro 4
      "ring_index": return FAIL_BITS'(1) << 23;      // slice 3
      "completion": return FAIL_BITS'(1) << 24;
      default: return 'x;
    endcase
  endfunction

  // TEST ACCESS PORT
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++) tap_step(k == 3, code[k], captured[k]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(int length, logic [63:0] value_in, output logic [63:0] value_out);
    logic unused;
    value_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) tap_step(k == length - 1, value_in[k], value_out[k]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_access(logic [3:0] code, int length, logic [63:0] value_in, output logic [63:0] value_out);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01) finish_case($sformatf("instruction register captured %b, expected xx01", captured));
    tap_dr(length, value_in, value_out);
  endtask

  // The calling process must not run on after $finish, so it waits here.
  task automatic finish_case(string failure);
    if (failure == "") $display("%s: PASS, %s", case_name, summary);
    else $display("%s: FAIL, %s", case_name, failure);
    $finish;
    wait (0);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] value;
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;

    if (!$value$plusargs("case=%s", case_name)) case_name = "fault_free";
    expected = fail_bits_of(case_name);
    if ($isunknown(expected)) finish_case("no such case");

    // Functional mode with every input quiet. The readys are high, so
    // nothing is held up when BIST drains the ports.
    {pl_valid, pl_sop, pl_eop, pl_queue, pl_len, pl_data} = '0;
    {cp_valid, cp_kind, cp_tag, cp_count, cp_data} = '0;
    hw_ready = '1;
    dr_ready = 1'b1;
    {test_mode, scan_en, scan_in} = '0;
    {tms, tdi} = 2'b00;

    // RESET AND CLEARING SWEEP
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (32) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    trst_n = 1'b1;
    while (pl_ready !== 4'hf || cp_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 20000) finish_case($sformatf("readys %b %b not high 20000 cycles after reset", pl_ready, cp_ready));
    end

    // IDENTIFICATION
    tap_access(IR_IDCODE, 32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) finish_case($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));

    // BIST RUN
    // The start bit stays set, because clearing it stops BIST.
    start_cycle = cycle;
    tap_access(IR_BIST_CONTROL, 1, 64'h1, value);
    status = '0;
    while (status[1] !== 1'b1 || status[0] !== 1'b0) begin
      tap_access(IR_BIST_STATUS, STATUS_BITS, 64'h0, value);
      status = value[STATUS_BITS-1:0];
      if ($isunknown(status)) finish_case($sformatf("status %b unknown", status));
      if (status[1] === 1'b0 && status[2] !== 1'b0) finish_case($sformatf("status %h shows pass before done", status));
      if (cycle > start_cycle + LIMIT_CYCLES) finish_case($sformatf("not done after %0d cycles, status %h", LIMIT_CYCLES, status));
    end

    // STATUS
    summary = $sformatf("status %h, pass %b, fail bits %h, done within %0d cycles", status, status[2],
                        status[STATUS_BITS-1:3], cycle - start_cycle);
    if (status[STATUS_BITS-1:3] !== expected || status[2] !== (expected == '0))
      finish_case($sformatf("%s, expected fail bits %h", summary, expected));
    while (pl_ready !== 4'hf || cp_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > start_cycle + LIMIT_CYCLES) finish_case($sformatf("readys %b %b still low after BIST", pl_ready, cp_ready));
    end
    finish_case("");
  end

endmodule

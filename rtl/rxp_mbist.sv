// March C- test engine for one memory macro behind its wrapper's BIST port.
module rxp_mbist #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int ROWS = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,          // rising edge starts, falling edge stops

  // MACRO BIST PORT
  output logic                 bist_active,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_wdata,
  input  logic [DATA_BITS-1:0] rdata,        // valid the cycle after a read

  // STATUS
  output logic                 busy,
  output logic                 done,
  output logic                 fail
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  localparam int ELEMENTS = 6;
  localparam int GROUPS = (DATA_BITS + 3) / 4;
  localparam logic [ADDR_BITS-1:0] LAST_ROW = ADDR_BITS'(ROWS - 1);

  logic                 run_before;
  logic                 start;
  logic                 testing;        // accesses still to issue
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] row;
  logic                 write_phase;
  logic [1:0]           flush;          // reads still to check after the last access

  logic has_read;
  logic has_write;
  logic descending;
  logic expect_one;
  logic write_one;
  logic reading;
  logic element_end;

  // A reset loads the edge detector with run itself, so a run held high across a reset starts nothing.
  assign start = run & ~run_before;

  assign has_read = element != 3'd0;
  assign has_write = element != 3'(ELEMENTS - 1);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign expect_one = (element == 3'd2) | (element == 3'd4);
  assign write_one = (element == 3'd1) | (element == 3'd3);
  assign reading = has_read & ~write_phase;
  assign element_end = descending ? (row == '0) : (row == LAST_ROW);

  assign bist_active = busy;
  assign bist_ce = testing;
  assign bist_we = testing & ~reading;
  assign bist_addr = row;
  assign bist_wdata = {DATA_BITS{write_one}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_before <= run;
      busy <= 1'b0;
      done <= 1'b0;
      testing <= 1'b0;
      element <= '0;
      row <= '0;
      write_phase <= 1'b0;
      flush <= '0;
    end else begin
      run_before <= run;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        testing <= 1'b1;
        element <= '0;
        row <= '0;
        write_phase <= 1'b0;
      end else if (!run) begin
        busy <= 1'b0;
        testing <= 1'b0;
      end else if (testing) begin
        if (reading && has_write) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          if (!element_end) begin
            row <= descending ? row - 1'b1 : row + 1'b1;
          end else if (element == 3'(ELEMENTS - 1)) begin
            testing <= 1'b0;
            flush <= 2'd3;
          end else begin
            element <= element + 1'b1;
            row <= (element == 3'd2 || element == 3'd3) ? LAST_ROW : '0;
          end
        end
      end else if (busy) begin
        flush <= flush - 1'b1;
        if (flush == 2'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // CHECK
  logic                    check1_valid;
  logic                    check1_one;
  logic                    check2_valid;
  logic                    check2_one;
  logic [GROUPS-1:0]       any_one;
  logic [GROUPS-1:0]       any_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check1_one <= 1'b0;
      check2_valid <= 1'b0;
      check2_one <= 1'b0;
      fail <= 1'b0;
    end else begin
      check1_valid <= testing & reading & run & ~start;
      check1_one <= expect_one;
      check2_valid <= check1_valid;
      check2_one <= check1_one;
      if (start) begin
        fail <= 1'b0;
      end else if (check2_valid && (check2_one ? |any_zero : |any_one)) begin
        fail <= 1'b1;
      end
    end
  end

  // Only one gate level follows the macro output before the register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = 4 * group;
    localparam int WIDTH = (DATA_BITS - LOW < 4) ? DATA_BITS - LOW : 4;

    always_ff @(posedge clk) begin
      any_one[group] <= |rdata[LOW +: WIDTH];
      any_zero[group] <= ~&rdata[LOW +: WIDTH];
    end
  end

endmodule

// Small first-in first-out queue in flops, with the head always in entry 0.
module rxp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,          // synchronous, active low
  input  logic             test_mode,
  input  logic             push,           // never while full
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,            // never while empty
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       write_place;

  assign head_valid = (count != '0);
  assign head_data = entries[0];

  // A push during a pop lands one place lower, because every entry moves down.
  assign write_place = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    logic written;
    logic entry_clk;

    assign written = push && write_place == COUNT_BITS'(place);

    rxp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written | pop),
      .test_enable (test_mode | !rst_n),
      .gated_clk   (entry_clk)
    );

    if (place == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        entries[place] <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        entries[place] <= written ? push_data : entries[place + 1];
      end
    end
  end

endmodule

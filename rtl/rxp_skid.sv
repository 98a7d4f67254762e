// Two-entry register stage whose ready is registered, for full throughput across long wires.
module rxp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,          // synchronous, active low
  input  logic             test_mode,
  input  logic             accept_enable,  // low holds in_ready low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_free;
  logic             out_load;
  logic             spare_load;
  logic             gates_open;
  logic             out_clk;
  logic             spare_clk;

  assign in_ready = accept_enable & !spare_valid;
  assign in_take = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign out_load = out_free & (spare_valid | in_take);
  assign spare_load = !out_free & in_take;
  assign gates_open = test_mode | !rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid | in_take;
      spare_valid <= 1'b0;
    end else if (in_take) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  rxp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (gates_open),
    .gated_clk   (out_clk)
  );

  rxp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (gates_open),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule

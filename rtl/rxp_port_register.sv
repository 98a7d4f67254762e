// One register stage for a port stream at full throughput, with a single gate from the far ready to the near one.
module rxp_port_register #(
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
  input  logic             out_ready,      // must come straight from a register
  output logic [WIDTH-1:0] out_data
);

  logic in_take;
  logic data_clk;

  assign in_ready = accept_enable & (!out_valid | out_ready);
  assign in_take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  rxp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (test_mode | !rst_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule

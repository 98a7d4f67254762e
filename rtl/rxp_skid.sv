// Two-entry register stage whose input ready is registered, for full throughput across long wires.
module rxp_skid #(
  parameter int WIDTH = 8,
  parameter bit OUTPUT_REGISTER = 1'b0   // output straight from a register, at one multiplexer a bit more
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

  logic gates_open;

  assign gates_open = test_mode | !rst_n;

  if (OUTPUT_REGISTER) begin : g_output_register
    // OUTPUT AND SPARE
    // The output register takes the spare entry first. out_ready reaches the
    // output register's gate.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             in_take;
    logic             out_free;
    logic             out_load;
    logic             spare_load;
    logic             out_clk;
    logic             spare_clk;

    assign in_ready = accept_enable & !spare_valid;
    assign in_take = in_valid & in_ready;
    assign out_free = !out_valid | out_ready;
    assign out_load = out_free & (spare_valid | in_take);
    assign spare_load = !out_free & in_take;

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
  end else begin : g_entries_in_turn
    // ENTRIES IN TURN
    // The two entries are used in turn and the output is taken from the
    // older one through a multiplexer, so no entry is ever copied into the
    // other. out_ready only reaches the pointers and fill flags, never the
    // data. The read pointer is kept in one copy per 32 output bits, so that
    // an output is one gate from its registers.
    localparam int SELECT_BITS = 32;
    localparam int SELECTS = (WIDTH + SELECT_BITS - 1) / SELECT_BITS;

    logic [1:0]         filled;
    logic [SELECTS-1:0] read_select;
    logic               write_pointer;
    logic               read_pointer;
    logic [WIDTH-1:0]   entries [2];
    logic               in_take;
    logic               out_take;

    assign in_ready = accept_enable & !(&filled);
    assign in_take = in_valid & in_ready;
    assign out_valid = |filled;
    assign out_take = out_valid & out_ready;

    always_comb begin
      for (int index = 0; index < WIDTH; index++) begin
        out_data[index] = entries[read_select[index / SELECT_BITS]][index];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        read_select <= '0;
      end else begin
        for (int place = 0; place < 2; place++) begin
          if (in_take && write_pointer == 1'(place)) begin
            filled[place] <= 1'b1;
          end else if (out_take && read_pointer == 1'(place)) begin
            filled[place] <= 1'b0;
          end
        end
        write_pointer <= write_pointer ^ in_take;
        read_pointer <= read_pointer ^ out_take;
        read_select <= read_select ^ {SELECTS{out_take}};
      end
    end

    for (genvar place = 0; place < 2; place++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry;

      rxp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_take & (write_pointer == 1'(place))),
        .test_enable (gates_open),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= in_data;
      end

      assign entries[place] = entry;
    end
  end

endmodule

// Rows of one slice's ring index that hold a queue wanting a look: a short queue, with a full scan behind it.
module rxp_look_map #(
  parameter int ROW_BITS = 8,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,           // synchronous, active low
  input  logic                scan_enable,     // low until the clearing sweep has ended
  input  logic                write,           // a row was written back
  input  logic [ROW_BITS-1:0] write_row,
  input  logic                write_value,     // a queue of that row still wants a look
  output logic                pick_valid,
  output logic [ROW_BITS-1:0] pick_row,
  input  logic                pick_take
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROWS = 1 << ROW_BITS;

  logic [DEPTH-1:0][ROW_BITS-1:0] rows;
  logic [COUNT_BITS-1:0]          count;
  logic                           queued;
  logic                           present;
  logic                           push;
  logic                           pop;
  logic [COUNT_BITS-1:0]          write_place;

  // ROW QUEUE
  // The want bits live in the macro rows, so this queue only names rows to
  // look at soon. A row is queued once. A taken pick leaves one cycle later,
  // which the ring index cannot see because it never issues two ops in a
  // row. A push in that cycle lands one place lower.
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= pick_take;
    end
  end

  always_comb begin
    present = 1'b0;
    for (int place = 0; place < DEPTH; place++) begin
      if (COUNT_BITS'(place) < count && rows[place] == write_row) begin
        present = 1'b1;
      end
    end
  end

  assign queued = (count != '0);
  assign pop = taken & queued;
  assign push = write & write_value & !present & ((count != COUNT_BITS'(DEPTH)) | pop);
  assign write_place = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (push && write_place == COUNT_BITS'(place)) begin
        rows[place] <= write_row;
      end else if (pop && place < DEPTH - 1) begin
        rows[place] <= rows[place + 1];
      end
    end
  end

  // SCAN
  // A row that finds the queue full is left to a scan over every row, which
  // runs while the queue is empty. Overflow during a pass asks for one more.
  logic                scan_wanted;
  logic                scanning;
  logic [ROW_BITS-1:0] scan_row;
  logic                overflow;

  assign overflow = write & write_value & !present & !push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_wanted <= 1'b0;
      scanning <= 1'b0;
      scan_row <= '0;
    end else begin
      if (overflow) begin
        scan_wanted <= 1'b1;
      end else if (!scanning && !queued && scan_enable) begin
        scan_wanted <= 1'b0;
      end
      if (!scanning && !queued && scan_enable && scan_wanted) begin
        scanning <= 1'b1;
        scan_row <= '0;
      end else if (taken && !queued) begin
        scan_row <= scan_row + 1'b1;
        scanning <= (scan_row != ROW_BITS'(ROWS - 1));
      end
    end
  end

  assign pick_valid = scan_enable & (queued | scanning);
  assign pick_row = queued ? rows[0] : scan_row;

endmodule

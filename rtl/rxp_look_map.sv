// Rows of one slice's ring index that hold a queue wanting a look, kept in a short queue with a full scan behind it.
module rxp_look_map #(
  parameter int ROW_BITS = 8,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,           // synchronous, active low
  input  logic                test_mode,
  input  logic                scan_enable,     // low until the clearing sweep has ended
  input  logic                write,           // a row was written back with a queue that wants a look
  input  logic [ROW_BITS-1:0] write_row,
  input  logic                write_half,      // the first queue of the row that wants a look
  output logic                pick_valid,
  output logic [ROW_BITS-1:0] pick_row,
  output logic                pick_half,
  input  logic                pick_take
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROWS = 1 << ROW_BITS;

  logic [DEPTH-1:0][ROW_BITS-1:0] rows;
  logic [DEPTH-1:0]               halves;
  logic [COUNT_BITS-1:0]          count;
  logic                           queued;
  logic                           present;
  logic                           push;
  logic                           pop;
  logic [COUNT_BITS-1:0]          write_place;

  // ROW QUEUE
  // The want bits live in the macro rows, so this queue only names rows to
  // look at soon, each with the queue that wanted a look when it was written.
  // A row is queued once, and keeps the queue of its first write. A look at a
  // queue that no longer wants one writes the row back, which queues it
  // again for the other queue. A taken pick leaves one cycle later, which the
  // ring index cannot see because it never issues two ops in a row. A push in
  // that cycle lands one place lower. Where the pick came from is registered
  // with it, because a push in the cycle of a scan's pick must stay queued.
  logic taken_queued;
  logic taken_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_queued <= 1'b0;
      taken_scan <= 1'b0;
    end else begin
      taken_queued <= pick_take & queued;
      taken_scan <= pick_take & !queued;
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

  // Whether anything is queued is kept in a flag beside the count, because
  // the ring index's choice of op starts from it.
  assign pop = taken_queued;
  assign push = write & !present & ((count != COUNT_BITS'(DEPTH)) | pop);
  assign write_place = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      queued <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      queued <= push | (queued & !(pop && count == COUNT_BITS'(1)));
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic                written;
    logic                place_clk;
    logic [ROW_BITS-1:0] row;
    logic                half;

    assign written = push && write_place == COUNT_BITS'(place);
    assign rows[place] = row;
    assign halves[place] = half;

    rxp_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (written | pop),
      .test_enable (test_mode | !rst_n),
      .gated_clk   (place_clk)
    );

    if (place == DEPTH - 1) begin : g_last
      always_ff @(posedge place_clk) begin
        row <= write_row;
        half <= write_half;
      end
    end else begin : g_inner
      always_ff @(posedge place_clk) begin
        row <= written ? write_row : rows[place + 1];
        half <= written ? write_half : halves[place + 1];
      end
    end
  end

  // SCAN
  // A row that finds the queue full is left to a scan over every row, which
  // runs while the queue is empty and looks at the first queue of each row.
  // Overflow during a pass asks for one more.
  logic                scan_wanted;
  logic                scanning;
  logic [ROW_BITS-1:0] scan_row;
  logic                overflow;

  assign overflow = write & !present & !push;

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
      end else if (taken_scan) begin
        scan_row <= scan_row + 1'b1;
        scanning <= (scan_row != ROW_BITS'(ROWS - 1));
      end
    end
  end

  assign pick_valid = scan_enable & (queued | scanning);
  assign pick_row = queued ? rows[0] : scan_row;
  assign pick_half = queued & halves[0];

endmodule

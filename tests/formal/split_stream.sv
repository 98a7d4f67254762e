// Beat stream that the split offers the rotator, as the rotator miter assumes it.
module split_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic        beat_attached,
  input  logic [4:0]  beat_tail,
  input  logic        head_done,
  input  logic        head_taken,
  input  logic [8:0]  head_queue,
  input  logic [63:0] head_desc,
  input  logic        write_ready
);

  logic        write_valid;
  logic [5:0]  write_start;
  logic        write_fresh;

  rxp_split u_split (
    .clk, .rst_n,
    .beat_valid, .beat_sop, .beat_eop, .beat_attached, .beat_tail, .flow (),
    .head_done, .head_taken, .head_queue, .head_desc, .consume (),
    .write_ready, .write_valid, .write_line (), .write_start, .write_count (),
    .write_sop (), .write_eop (), .write_error (), .write_final (), .write_fresh, .write_queue (),
    .drop_count ()
  );

  // FIRST CYCLE IS A RESET
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // LAST ACCEPTED BEAT
  logic accepted;
  logic seen = 1'b0;
  logic last_upper = 1'b0;

  assign accepted = rst_n & write_valid & write_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (accepted) begin
      seen <= 1'b1;
      last_upper <= write_start[5];
    end
  end

  // GUARANTEES
  always @* begin
    assert (!write_valid || write_ready);
    if (started && accepted && !write_fresh) begin
      assert (seen && write_start[5] != last_upper);
    end
  end

endmodule

// Rotates beats to their host byte lanes and merges them into 64-byte host writes.
module rxp_rotator
  import rxp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // BEATS FROM THE SPLIT
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic [LINE_ADDR_BITS-1:0] in_line,
  input  logic [5:0]                in_start,
  input  logic [5:0]                in_count,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic                      in_error,
  input  logic                      in_final,
  input  logic                      in_fresh,
  input  logic [QUEUE_BITS-1:0]     in_queue,

  // HOST WRITE PORT
  output logic                      hw_valid,
  input  logic                      hw_ready,
  output logic [LINE_BITS-1:0]      hw_data,
  output logic [LINE_ADDR_BITS-1:0] hw_addr,
  output logic [5:0]                hw_first,
  output logic [5:0]                hw_last,
  output logic [QUEUE_BITS-1:0]     hw_queue,
  output logic                      hw_sop,
  output logic                      hw_eop,
  output logic                      hw_error
);

  // A beat of host address a covers line positions a mod 64 onward. Byte i goes to residue
  // (a + i) mod 32, so the two halves of a line come from two consecutive beats of a buffer,
  // split at the residue x = a mod 32 that the whole buffer shares.

  // ROTATION
  logic [BEAT_BITS-1:0] rotated;

  always_comb begin
    rotated = in_data;
    for (int step = 0; step < 5; step++) begin
      if (in_start[step]) begin
        rotated = BEAT_BITS'({rotated, rotated} >> (BEAT_BITS - 8 * (1 << step)));
      end
    end
  end

  // BEAT REGISTER AND ITS SKID
  logic                      a_valid;
  logic [BEAT_BITS-1:0]      a_data;
  logic [LINE_ADDR_BITS-1:0] a_line;
  logic [5:0]                a_start;
  logic [5:0]                a_count;
  logic                      a_sop;
  logic                      a_eop;
  logic                      a_error;
  logic                      a_final;
  logic                      a_fresh;
  logic [QUEUE_BITS-1:0]     a_queue;

  logic                      s_valid;
  logic [BEAT_BITS-1:0]      s_data;
  logic [LINE_ADDR_BITS-1:0] s_line;
  logic [5:0]                s_start;
  logic [5:0]                s_count;
  logic                      s_sop;
  logic                      s_eop;
  logic                      s_error;
  logic                      s_final;
  logic                      s_fresh;
  logic [QUEUE_BITS-1:0]     s_queue;

  logic a_take;
  logic a_free;
  logic a_load;
  logic s_load;

  // The skid keeps the split and the delay line independent of hw_ready.
  assign in_ready = ~s_valid;
  assign a_free = ~a_valid | a_take;
  assign a_load = a_free & (s_valid | in_valid);
  assign s_load = in_valid & ~a_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_start <= '0;
      a_count <= '0;
      a_sop <= 1'b0;
      a_eop <= 1'b0;
      a_error <= 1'b0;
      a_final <= 1'b0;
      a_fresh <= 1'b0;
      a_queue <= '0;
      s_valid <= 1'b0;
      s_start <= '0;
      s_count <= '0;
      s_sop <= 1'b0;
      s_eop <= 1'b0;
      s_error <= 1'b0;
      s_final <= 1'b0;
      s_fresh <= 1'b0;
      s_queue <= '0;
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
        a_start <= s_valid ? s_start : in_start;
        a_count <= s_valid ? s_count : in_count;
        a_sop <= s_valid ? s_sop : in_sop;
        a_eop <= s_valid ? s_eop : in_eop;
        a_error <= s_valid ? s_error : in_error;
        a_final <= s_valid ? s_final : in_final;
        a_fresh <= s_valid ? s_fresh : in_fresh;
        a_queue <= s_valid ? s_queue : in_queue;
      end else if (a_take) begin
        a_valid <= 1'b0;
      end

      if (s_load) begin
        s_valid <= 1'b1;
        s_start <= in_start;
        s_count <= in_count;
        s_sop <= in_sop;
        s_eop <= in_eop;
        s_error <= in_error;
        s_final <= in_final;
        s_fresh <= in_fresh;
        s_queue <= in_queue;
      end else if (a_free) begin
        s_valid <= 1'b0;
      end
    end
  end

  logic a_clock;
  logic s_clock;

  rxp_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (a_clock)
  );

  rxp_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (s_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (s_clock)
  );

  always_ff @(posedge a_clock) begin
    a_data <= s_valid ? s_data : rotated;
    a_line <= s_valid ? s_line : in_line;
  end

  always_ff @(posedge s_clock) begin
    s_data <= rotated;
    s_line <= in_line;
  end

  // LINES OF THE BEAT
  logic       phase;            // the beat starts in the upper half of its line
  logic [4:0] residue;
  logic [6:0] a_end;
  logic       spill;            // the beat runs into the next line
  logic       needs_line;
  logic       two_lines;
  logic       deferrable;
  logic       o_free;

  assign phase = a_start[5];
  assign residue = a_start[4:0];
  assign a_end = {1'b0, a_start} + {1'b0, a_count} - 7'd1;
  assign spill = phase & a_end[6];
  assign needs_line = phase | a_final;
  assign two_lines = spill & a_final;
  assign deferrable = phase & a_fresh & ~two_lines;

  // PREVIOUS BEAT, LOWER HALF AND DEFERRED LINE
  logic [BEAT_BITS-1:0]      p_data;
  logic [BEAT_BITS-1:0]      lo_data;
  logic [5:0]                lo_first;
  logic                      lo_sop;

  logic                      d_valid;
  logic [LINE_ADDR_BITS-1:0] d_line;
  logic [5:0]                d_first;
  logic [5:0]                d_last;
  logic                      d_sop;
  logic                      d_eop;
  logic                      d_error;
  logic [QUEUE_BITS-1:0]     d_queue;

  logic emit_deferred;
  logic emit_beat;
  logic defer_beat;

  // A beat that ends its buffer or packet in the upper half and runs into the next line makes two
  // lines. The second is that beat alone in the lower half, so it leaves one cycle later from the
  // previous-beat register, which must not be replaced before. A fresh upper-half beat that meets a
  // deferred line is deferred the same way, and any other beat that needs the port waits a cycle.
  assign o_free = ~hw_valid | hw_ready;

  always_comb begin
    emit_deferred = 1'b0;
    emit_beat = 1'b0;
    defer_beat = 1'b0;
    a_take = 1'b0;
    if (d_valid) begin
      emit_deferred = o_free;
      if (a_valid && o_free && !needs_line) begin
        a_take = 1'b1;
      end else if (a_valid && o_free && deferrable) begin
        a_take = 1'b1;
        defer_beat = 1'b1;
      end
    end else if (a_valid) begin
      if (!needs_line) begin
        a_take = 1'b1;
      end else if (o_free) begin
        a_take = 1'b1;
        emit_beat = 1'b1;
        defer_beat = two_lines;
      end
    end
  end

  // BYTE SELECTS
  logic [31:0] below;           // residues that come from the previous beat

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      below[lane] = 5'(lane) < residue;
    end
  end

  logic [BEAT_BITS-1:0] mixed;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      mixed[8*lane +: 8] = below[lane] ? p_data[8*lane +: 8] : a_data[8*lane +: 8];
    end
  end

  logic p_clock;
  logic lo_clock;
  logic lo_load;

  assign lo_load = a_take & ~phase;

  rxp_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (a_take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (p_clock)
  );

  rxp_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (lo_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (lo_clock)
  );

  always_ff @(posedge p_clock) begin
    p_data <= a_data;
  end

  always_ff @(posedge lo_clock) begin
    lo_data <= mixed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_first <= '0;
      lo_sop <= 1'b0;
    end else if (lo_load) begin
      lo_first <= a_fresh ? a_start : 6'd0;
      lo_sop <= a_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_line <= '0;
      d_first <= '0;
      d_last <= '0;
      d_sop <= 1'b0;
      d_eop <= 1'b0;
      d_error <= 1'b0;
      d_queue <= '0;
    end else begin
      d_valid <= defer_beat | (d_valid & ~emit_deferred);
      if (defer_beat && d_valid) begin
        d_line <= a_line;
        d_first <= a_start;
        d_last <= spill ? 6'd63 : a_end[5:0];
        d_sop <= a_sop;
        d_eop <= a_eop & ~spill;
        d_error <= a_error & ~spill;
        d_queue <= a_queue;
      end else if (defer_beat) begin
        d_line <= a_line + 1'b1;
        d_first <= 6'd0;
        d_last <= a_end[5:0];
        d_sop <= 1'b0;
        d_eop <= a_eop;
        d_error <= a_error;
        d_queue <= a_queue;
      end
    end
  end

  // EAST PORT REGISTER
  logic                 o_load;
  logic                 o_clock;
  logic [BEAT_BITS-1:0] upper;
  logic [BEAT_BITS-1:0] lower;

  assign o_load = emit_deferred | emit_beat;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (emit_deferred || (phase && below[lane])) begin
        upper[8*lane +: 8] = p_data[8*lane +: 8];
      end else begin
        upper[8*lane +: 8] = a_data[8*lane +: 8];
      end
      if (emit_deferred || (!phase && below[lane])) begin
        lower[8*lane +: 8] = p_data[8*lane +: 8];
      end else if (phase) begin
        lower[8*lane +: 8] = lo_data[8*lane +: 8];
      end else begin
        lower[8*lane +: 8] = a_data[8*lane +: 8];
      end
    end
  end

  rxp_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (o_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (o_clock)
  );

  always_ff @(posedge o_clock) begin
    hw_data <= {upper, lower};
    hw_addr <= emit_deferred ? d_line : a_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
      hw_first <= '0;
      hw_last <= '0;
      hw_queue <= '0;
      hw_sop <= 1'b0;
      hw_eop <= 1'b0;
      hw_error <= 1'b0;
    end else if (emit_deferred) begin
      hw_valid <= 1'b1;
      hw_first <= d_first;
      hw_last <= d_last;
      hw_queue <= d_queue;
      hw_sop <= d_sop;
      hw_eop <= d_eop;
      hw_error <= d_error;
    end else if (emit_beat) begin
      hw_valid <= 1'b1;
      hw_queue <= a_queue;
      if (phase) begin
        hw_first <= a_fresh ? a_start : lo_first;
        hw_last <= spill ? 6'd63 : a_end[5:0];
        hw_sop <= a_fresh ? a_sop : lo_sop;
        hw_eop <= a_eop & ~spill;
        hw_error <= a_error & ~spill;
      end else begin
        hw_first <= a_fresh ? a_start : 6'd0;
        hw_last <= a_end[5:0];
        hw_sop <= a_sop;
        hw_eop <= a_eop;
        hw_error <= a_error;
      end
    end else if (hw_ready) begin
      hw_valid <= 1'b0;
    end
  end

  // INVARIANTS
  // They hold in functional operation only. In test mode the flops take scan
  // patterns, and a simulation that runs this RTL inside a scanned netlist
  // feeds it the netlist's shifted values.
  property one_line_a_cycle;
    @(posedge clk) disable iff (!rst_n || test_mode)
      !(emit_deferred && emit_beat);
  endproperty

  property beat_in_line_range;
    @(posedge clk) disable iff (!rst_n || test_mode)
      a_valid |-> (a_count != '0) && (a_count <= 6'd32);
  endproperty

  assert property (one_line_a_cycle);
  assert property (beat_in_line_range);

endmodule

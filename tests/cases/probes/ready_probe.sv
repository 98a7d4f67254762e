// Measurement probe, bound beside the top bench by make port-figures. It
// reaches inside rxp_top, so it is no part of the bench that sign-off runs,
// and it checks nothing: it prints the figures that the interface states for
// the readys at a sweep's end and around a pause.
//
// PROBE sweep: after each release of rst_n, the clk edge, counted from the
//   first edge that samples rst_n high, at which each ready of the top rises.
// PROBE low stretch: after every stretch of 200 or more cycles with every
//   ready low and rst_n high (BIST and its sweep), how many cycles lie
//   between the first and the last ready to rise.
// PROBE fall: for each take that finds its slot AWAIT, the cycles from the
//   transfer on pl_* of the beat that made the take (or from the end of an
//   earlier pause of the stream, if later) to the first cycle of pl_ready low
//   that lasts into the pause. Pauses that end before pl_ready falls are
//   counted apart.
// PROBE rise: for each pause, the cycles from the last transfer on cp_* of
//   a completion for the paused queue to the rise of pl_ready.
module ready_probe;
  localparam int S = 4;
  longint cyc = 0;

  // SWEEP AFTER RESET AND LOW STRETCHES
  logic [S:0] readys;
  longint release_edge = -1;
  bit sweep_watch = 0;
  bit [S:0] risen;
  longint rise_edge [S+1];
  longint low_since = -1;
  bit stretch = 0;
  int stretches = 0;
  int stretch_spread_most = 0;
  int sweep_rise_most = 0;
  int sweep_rise_least = 1 << 30;
  int sweep_spread_most = 0;
  int sweeps = 0;

  always @(posedge rxp_top_tb.dut.clk) begin
    cyc++;
    readys = {rxp_top_tb.dut.cp_ready, rxp_top_tb.dut.pl_ready};
    if (!rxp_top_tb.dut.rst_n) begin
      sweep_watch = 1;
      release_edge = -1;
      risen = '0;
      low_since = -1;
      stretch = 0;
    end else begin
      if (sweep_watch) begin
        if (release_edge < 0) release_edge = cyc;
        for (int r = 0; r <= S; r++) if (!risen[r] && readys[r] === 1'b1) begin risen[r] = 1; rise_edge[r] = cyc; end
        if (risen == '1) begin
          longint first, last;
          sweep_watch = 0;
          sweeps++;
          first = rise_edge[0]; last = rise_edge[0];
          for (int r = 1; r <= S; r++) begin
            if (rise_edge[r] < first) first = rise_edge[r];
            if (rise_edge[r] > last) last = rise_edge[r];
          end
          if (last - first > sweep_spread_most) sweep_spread_most = last - first;
          if (first - release_edge > sweep_rise_most) sweep_rise_most = first - release_edge;
          if (first - release_edge < sweep_rise_least) sweep_rise_least = first - release_edge;
        end
      end else begin
        if (readys === '0) begin
          if (low_since < 0) low_since = cyc;
          if (cyc - low_since == 200) begin stretch = 1; risen = '0; end
        end
        if (stretch) begin
          for (int r = 0; r <= S; r++) if (!risen[r] && readys[r] === 1'b1) begin risen[r] = 1; rise_edge[r] = cyc; end
          if (risen == '1) begin
            longint first, last;
            stretch = 0;
            stretches++;
            first = rise_edge[0]; last = rise_edge[0];
            for (int r = 1; r <= S; r++) begin
              if (rise_edge[r] < first) first = rise_edge[r];
              if (rise_edge[r] > last) last = rise_edge[r];
            end
            if (last - first > stretch_spread_most) stretch_spread_most = last - first;
          end
        end
        if (readys !== '0 && !stretch) low_since = -1;
      end
    end
  end

  // PAUSES
  longint top_beat_cycle [S][longint];
  longint top_beats [S];
  longint slice_beats [S];
  longint take_beat_cycle [S][4];
  longint pause_beat [S];
  int     pause_queue [S];
  bit     fall_pending [S];
  bit     rise_pending [S];
  longint last_cp [S][512];
  longint rise_from [S];
  longint last_high [S];
  longint prev_rise [S];
  int fall_most = 0, rise_most = 0, falls = 0, rises = 0, ended_first = 0;
  int fall_count [int];
  int rise_count [int];

  always @(posedge rxp_top_tb.dut.clk) begin
    if (!rxp_top_tb.dut.rst_n) begin
      for (int s = 0; s < S; s++) begin
        top_beats[s] = 0;
        slice_beats[s] = 0;
        fall_pending[s] = 0;
        rise_pending[s] = 0;
      end
    end else if (rxp_top_tb.dut.cp_valid && rxp_top_tb.dut.cp_ready && rxp_top_tb.dut.cp_kind == 1'b0) begin
      last_cp[rxp_top_tb.dut.cp_tag[16:15]][rxp_top_tb.dut.cp_tag[14:6]] = cyc;
    end
  end

  function automatic void pause_step(int s, bit take_request, int take_entry, bit slice_load, bit outcome_valid,
                                     bit outcome_pause, bit retry_mode, int outcome_entry, int entry_queue);
    longint from;
    if (!rxp_top_tb.dut.rst_n) return;
    if (rxp_top_tb.dut.pl_valid[s] && rxp_top_tb.dut.pl_ready[s]) begin
      top_beat_cycle[s][top_beats[s]] = cyc;
      top_beats[s]++;
    end
    if (take_request) take_beat_cycle[s][take_entry] = top_beat_cycle[s][slice_beats[s]];
    if (slice_load) slice_beats[s]++;
    if (outcome_valid && outcome_pause && !retry_mode) begin
      pause_beat[s] = take_beat_cycle[s][outcome_entry];
      pause_queue[s] = entry_queue;
      fall_pending[s] = 1;
    end
    if (fall_pending[s] && !rxp_top_tb.dut.pl_ready[s]) begin
      fall_pending[s] = 0;
      falls++;
      from = pause_beat[s] > prev_rise[s] ? pause_beat[s] : prev_rise[s];
      fall_count[int'(last_high[s] + 1 - from)]++;
      if (last_high[s] + 1 - from > fall_most) fall_most = last_high[s] + 1 - from;
    end
    if (rxp_top_tb.dut.pl_ready[s]) last_high[s] = cyc;
    if (outcome_valid && !outcome_pause && retry_mode) begin
      rise_pending[s] = 1;
      rise_from[s] = last_cp[s][pause_queue[s]];
      if (fall_pending[s]) begin
        fall_pending[s] = 0;
        ended_first++;
      end
    end
    if (rise_pending[s] && rxp_top_tb.dut.pl_ready[s]) begin
      rise_pending[s] = 0;
      prev_rise[s] = cyc;
      rises++;
      rise_count[int'(cyc - rise_from[s])]++;
      if (cyc - rise_from[s] > rise_most) rise_most = cyc - rise_from[s];
    end
  endfunction

`define RXP_PROBE_SLICE(s) \
  always @(posedge rxp_top_tb.dut.clk) pause_step(s, rxp_top_tb.dut.u_slice``s``.u_ingress.take_request, \
    rxp_top_tb.dut.u_slice``s``.u_ingress.take_entry, \
    rxp_top_tb.dut.u_slice``s``.u_ingress.pl_valid & rxp_top_tb.dut.u_slice``s``.u_ingress.pl_ready, \
    rxp_top_tb.dut.u_slice``s``.u_take_queue.outcome_valid, rxp_top_tb.dut.u_slice``s``.u_take_queue.outcome_pause, \
    rxp_top_tb.dut.u_slice``s``.u_take_queue.retry_mode, rxp_top_tb.dut.u_slice``s``.u_take_queue.outcome_entry, \
    rxp_top_tb.dut.u_slice``s``.u_take_queue.queue[rxp_top_tb.dut.u_slice``s``.u_take_queue.outcome_entry]);
  `RXP_PROBE_SLICE(0)
  `RXP_PROBE_SLICE(1)
  `RXP_PROBE_SLICE(2)
  `RXP_PROBE_SLICE(3)

  final begin
    $display("PROBE sweep: %0d sweeps after a reset, readys rose at edge %0d to %0d after the first edge with rst_n high, %0d cycles apart at most",
             sweeps, sweep_rise_least, sweep_rise_most, sweep_spread_most);
    $display("PROBE low stretch: %0d stretches, readys rose %0d cycles apart at most", stretches, stretch_spread_most);
    $display("PROBE fall: %0d pauses, pl_ready low %0d cycles at most after the beat's transfer, %0d pauses ended first", falls, fall_most, ended_first);
    foreach (fall_count[k]) $display("PROBE fall after %0d cycles: %0d", k, fall_count[k]);
    $display("PROBE rise: %0d pauses, pl_ready high %0d cycles at most after the completion's transfer", rises, rise_most);
    foreach (rise_count[k]) $display("PROBE rise after %0d cycles: %0d", k, rise_count[k]);
  end
endmodule

Sign-off of the closing layouts
===============================

Slice run 15 and top run 31 were judged by whole sign-off runs with
``--record`` (``signoff run signoff/<level>.toml --record``, the top with
``-j 8`` in 96 minutes), on the layout of commit ``0a569af``, and by the
project's own checks. The figures are in ``runs/signoff.csv``.

Verdicts
--------

Top, run 31::

  FAIL  electrical   10 of 19 items passed, 629 s
          fail slew/func/SS: 4 pins over; worst u_slice2/scan_in[9] 0.3399 ns (at most 0.3198)
          fail slew/func/TT: 1 pins over; worst sram_clock_buffer_3/A 0.3232 ns (at most 0.32)
  FAIL  slack        60 of 63 items passed, 647 s
          fail setup/func/SS: -0.040742 ns (at least 0), scan_in[41] to u_slice2/scan_in[9]; 3 of 23344 endpoints miss
          fail hold/shift/FF: -0.005821 ns (at least 0), scan_in[79] to u_prefetch.issued_count[1]$_DFFE_PP_/SI; 10 of 23228 endpoints miss
  FAIL  clocks       27 of 28 items passed, 3688 s
          fail pending/*: nothing fails under the pending row rxp_top:clocks: remove the row
  PASS  ir           2 of 2 items passed, 2997 s
  PASS  drc          3 of 3 items passed, 5716 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rxp_slice: build/signoff/rxp_slice/report.json says FAIL
  SIGNOFF FAIL rxp_top (not signed off): 25 passed; failed: slack, clocks, electrical, levels

The row ``rxp_top:clocks`` is gone from ``signoff/pending``: port skew is
49.3 ps against 50 and the worst clock slew 48.7 ps against 60. ``levels``
fails on the slice's own verdict, whose only miss is its IR drop.

Slice, run 15, before and after its drop was listed in ``signoff/pending``
(the second run, 18 minutes at ``-j 10``, wrote the slice's record)::

  FAIL  ir           1 of 2 items passed, 1465 s
          fail drop/VDD: 0.41729 % (at most 0.3), 2.92 mV at sram_clock_buffer_4 (35.829, 166.59)
  SIGNOFF FAIL rxp_slice (not signed off): 27 passed; failed: ir
  SIGNOFF OPEN rxp_slice (not signed off): 27 passed; open: ir

Worst paths
-----------

The three setup misses run from a scan port straight to a slice's scan
pin, timed at 1 GHz in the functional modes. The port's buffer was resized
by hold repair to a delay cell, which drives 14.6 fF::

  0.5000    1.2310 ^ input external delay
  0.0181    1.2491 ^ scan_in[41] (in)
  0.1750    1.4241 ^ input1544/Y (HB1xp67_ASAP7_75t_R)
  0.0126    1.4368 ^ u_slice2/scan_in[9] (rxp_slice)
            1.4327 ^ u_slice2/clk (rxp_slice)
           -0.0407   slack (VIOLATED)

The ten hold misses in shift mode at the fast corner start at the top
group's scan inputs, whose budget counts from a register of the clock
control::

  0.0000    4.3908 ^ input external delay
  0.0117    4.4030 ^ input1585/Y (HB1xp67_ASAP7_75t_R)
  0.0275    4.4967 ^ u_prefetch.issued_count[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
            4.5015 ^ u_prefetch.issued_count[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           -0.0058   slack (VIOLATED)

Own checks
----------

``make own-checks`` on the same layouts::

  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34943 flops, 588 shifts each
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 1863 of 151170 cells, 1.2%, at most 28% in each level
  HOLD BUFFERS PASS: 2.56% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 9.66% of cell area (under 10%), in every mode
  UTILIZATION PASS: rxp_slice
  FLAT TIMING FAIL: mode func: setup slack -31.2 ps
  FLAT TIMING FAIL: mode shift: setup slack -21.4 ps
  BIST PASS

Flat timing meets hold in every mode (+0.8 ps in func, +1.5 ps in shift).
Its setup misses are the same scan ports into the slices and the top's
completion inputs into ``u_cp_stage`` (-10 ps), which the top's sign-off,
with the slices' timing views, passes. The flat run sees the slices' own
wires behind their scan pins, and its extraction of the top differs from
sign-off's.

What was not run
----------------

- ``signoff run --release`` on either level: it refuses a release while an
  item is open.
- ``make handoff`` on these layouts: started once, it began to rebuild the
  layouts from their sources and was stopped, so the hand-off views were
  not gathered.
- The reset and BIST cases of *Aspiring-RXP protocol models* that the model
  leaves out ("BIST during a hold", "report across BIST") have no bench run.

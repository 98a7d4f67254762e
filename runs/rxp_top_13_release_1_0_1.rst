Release 1.0.1 run
=================

Release 1.0.1 was signed off by one command, ``make signoff
SIGNOFF_ARGS=--release``, from a clean checkout of commit ``fd0ee96`` with
an empty build folder, on 8 threads for the flow and 12 cores for each
sign-off run. The checkout stood beside the lock, so the lock check ran at
both levels. Slice run 18 and top run 47 are its layouts.

The one target built the slice to GDS with its abstract and the top to GDS
with its routed repair and port repair (10 minutes), and the flow's check of
each final stage was clean. It then ran the sign-off command on the slice
(16 minutes) and on the top (60 minutes), and every own check
(14 minutes). It exited with status 0 after 100 minutes of wall time
(``real 100m10s``).

Flow's final checks
-------------------

::

  rxp_slice  check of 6_final: clean
  rxp_top    check of 6_final: clean    (setup +4.2 ps, hold +4.2 ps on the flow's constraints)

Verdicts
--------

Slice, run 18::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  parasitics   3 of 3 items passed, 194 s
  PASS  electrical   19 of 19 items passed, 195 s
  PASS  corners      14 of 14 items passed, 208 s
  PASS  slack        54 of 54 items passed, 212 s
  PASS  macros       11 of 11 items passed, 228 s
  PASS  crossings    4 of 4 items passed, 237 s
  PASS  lvs          7 of 7 items passed, 266 s
  PASS  routing      6 of 6 items passed, 349 s
  PASS  rtl          6 of 6 items passed, 566 s
  PASS  bench        15 of 15 items passed, 573 s
  PASS  coverage     3 of 3 items passed, 574 s
  PASS  gatesim      24 of 24 items passed, 775 s
  PASS  exceptions   3 of 3 items passed, 816 s
  PASS  clocks       15 of 15 items passed, 817 s
  PASS  constrained  26 of 26 items passed, 817 s
  PASS  sdc          29 of 29 items passed, 821 s
  PASS  drc          3 of 3 items passed, 858 s
  PASS  power        3 of 3 items passed, 884 s
  PASS  mutants      2 of 2 items passed, 931 s
  PASS  ir           2 of 2 items passed, 960 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run 47::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 63 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 146 s
  PASS  grid         7 of 7 items passed, 153 s
  PASS  parasitics   3 of 3 items passed, 230 s
  PASS  electrical   19 of 19 items passed, 239 s
  PASS  slack        63 of 63 items passed, 254 s
  PASS  corners      14 of 14 items passed, 254 s
  PASS  crossings    9 of 9 items passed, 660 s
  PASS  macros       15 of 15 items passed, 852 s
  PASS  coverage     3 of 3 items passed, 854 s
  PASS  gatesim      24 of 24 items passed, 888 s
  PASS  bench        16 of 16 items passed, 915 s
  PASS  rtl          6 of 6 items passed, 1038 s
  PASS  power        4 of 4 items passed, 1040 s
  PASS  lvs          7 of 7 items passed, 1278 s
  PASS  routing      6 of 6 items passed, 1340 s
  PASS  ir           2 of 2 items passed, 1538 s
  PASS  exceptions   3 of 3 items passed, 2730 s
  PASS  clocks       27 of 27 items passed, 2731 s
  PASS  constrained  26 of 26 items passed, 2732 s
  PASS  sdc          30 of 30 items passed, 2742 s
  PASS  mutants      2 of 2 items passed, 2766 s
  PASS  drc          3 of 3 items passed, 3574 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS rxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

::

  SCAN RULES PASS: rxp_slice
  SCAN RULES PASS: rxp_top
  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34943 flops, 588 shifts each
  RESET PASS: 11 control outputs known, sweep ended 128 cycles after reset
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 181 of 25916 cells, 0.7%, at most 28% in each level
  SLVT PASS: 2156 of 148236 cells, 1.5%, at most 28% in each level
  HOLD BUFFERS PASS: 2.49% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 7.20% of cell area (under 10%), in every mode
  CLOCK TREE PASS: 1 clocks in mode func
  CLOCK TREE PASS: 1 clocks in mode shift
  CLOCK TREE PASS: 2 clocks in mode func
  CLOCK TREE PASS: 7 clocks in mode shift
  UTILIZATION PASS: rxp_slice
  FLAT TIMING PASS: mode func
  FLAT TIMING PASS: mode func
  FLAT TIMING PASS: mode capture
  FLAT TIMING PASS: mode capture
  FLAT TIMING PASS: mode shift
  FLAT TIMING PASS: mode shift
  SHIFT DROP PASS: figures in build/own_checks/rxp_slice/shift_ir.tsv
  SHIFT DROP PASS: figures in build/own_checks/rxp_top/shift_ir.tsv
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power
  BIST PASS
  own-checks: 16 passed, 0 failed

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (slice run 16, top run 44)
     - Release 1.0.1 (slice run 18, top run 47)
   * - slice setup and hold slack
     - +62.2 ps, +12.0 ps
     - +62.2 ps, +12.0 ps
   * - slice power and IR drop
     - 32.1 mW, 0.224%
     - 32.1 mW, 0.224%
   * - top setup slack, worst mode and corner
     - +22.6 ps
     - +32.0 ps
   * - top hold slack, worst mode and corner
     - +2.0 ps
     - +2.0 ps
   * - top power and IR drop, functional peak
     - 170.4 mW, 1.154%
     - 170.3 mW, 1.154%
   * - top port skew and clock slew
     - 42.1 ps, 48.1 ps
     - 42.1 ps, 48.1 ps
   * - top throughput and latency
     - 1,023.7 Gb/s, 10 cycles
     - 1,023.6 Gb/s, 10 cycles
   * - top minimum-size rate
     - 215.2 Gb/s
     - 221.1 Gb/s
   * - hold behind a report backlog (CR-5.3)
     - not measured
     - 735 cycles
   * - top bench, twelve runs
     - 43 s
     - 30.1 s (limit 40 s)
   * - top coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
   * - top mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - flat timing, setup and hold (own check)
     - +7.8 ps, +2.8 ps
     - +9.9 ps (shift, SS; func +12.8), +2.4 ps (shift, FF)
   * - IR drop at 1.25 times, functional and shift (own check)
     - 1.72%, 0.84%
     - 1.72%, 0.84%

The slice's final DEF has the hash of a clean build of release 1.0 on the
same machine, and the top's final DEF that of top run 46. The top's layout
differs from release 1.0 by the five cells that the port repair's session
on the flow's own constraints resized (*The top's build ends clean*). The
bench figures move with the bench's ring-first set-up. The sign-off
mutant check still counts survivors 13, 92, 100 and 104. Outside it,
``make mutant-proofs`` proves mutants 92, 100 and 104 and leaves mutant 13
undecided (*Mutant proofs of the top*).

Commits after ``fd0ee96`` add the mutant proofs, the draft plan of release
1.1 and these records. None of them changes a source, setting or
configuration that the build or the sign-off command reads. The Makefile
only gains the include of the proofs' targets.

Not run
-------

- ``make handoff`` is not part of the target. It ran afterwards in the same
  checkout (exit 0, 582 MB, listed in ``build/handoff/SHA256SUMS``).
- The sign-off command has no ``[[fault]]`` entry to plant at either level,
  and freezes nothing, so ``faults`` and ``frozen`` were not applicable.

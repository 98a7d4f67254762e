Release runs
============

Slice run 16 and top run 44 were built from a clean checkout of commit
``8d8a8b7`` in a folder of their own (``make slice-final slice-abstract``,
then ``make top-final``, 8 threads, 9.5 minutes in all). The slice's final
DEF and Liberty views have the hashes of slice run 16 from ``cf0b69d``, and
the top's final DEF that of top run 43, the port repair on top run 42
(*Port repair in sign-off's modes*). The sign-off command's release runs
were made there, the slice first: ``signoff run signoff/rxp_slice.toml
--release -j 10`` (16 minutes) and ``signoff run signoff/rxp_top.toml
--release -j 12`` (56 minutes). The sign-off command takes no ``--record``
in a release run, so the record check compared each run's figures with
``runs/signoff.csv``, which holds those of the whole runs of slice run 16
and top run 42 (*Sign-off of the released layouts*).

Before them, a whole run of top run 44 with ``--record``, made before the
slice's run in that checkout, passed 27 checks and failed only ``levels``
(``no run of its own has judged this GDS``), which needs the slice's run
first. Its figures are not kept. A ``--only bench --record`` run of the top
on the new bench left ``runs/signoff.csv`` unchanged.

Verdicts
--------

Slice, run 16::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  size         2 of 2 items passed, 75 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 177 s
  PASS  parasitics   3 of 3 items passed, 208 s
  PASS  electrical   19 of 19 items passed, 210 s
  PASS  slack        54 of 54 items passed, 220 s
  PASS  corners      14 of 14 items passed, 221 s
  PASS  crossings    4 of 4 items passed, 241 s
  PASS  lvs          7 of 7 items passed, 259 s
  PASS  routing      6 of 6 items passed, 392 s
  PASS  bench        15 of 15 items passed, 582 s
  PASS  coverage     3 of 3 items passed, 630 s
  PASS  rtl          6 of 6 items passed, 662 s
  PASS  power        3 of 3 items passed, 750 s
  PASS  macros       11 of 11 items passed, 751 s
  PASS  gatesim      24 of 24 items passed, 755 s
  PASS  drc          3 of 3 items passed, 829 s
  PASS  ir           2 of 2 items passed, 844 s
  PASS  exceptions   3 of 3 items passed, 918 s
  PASS  constrained  26 of 26 items passed, 918 s
  PASS  clocks       15 of 15 items passed, 918 s
  PASS  sdc          29 of 29 items passed, 920 s
  PASS  mutants      2 of 2 items passed, 936 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, run 44::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 74 s
  PASS  size         2 of 2 items passed, 76 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  design       14 of 14 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  grid         7 of 7 items passed, 161 s
  PASS  bench        16 of 16 items passed, 515 s
  PASS  parasitics   3 of 3 items passed, 540 s
  PASS  electrical   19 of 19 items passed, 545 s
  PASS  slack        63 of 63 items passed, 567 s
  PASS  corners      14 of 14 items passed, 568 s
  PASS  crossings    9 of 9 items passed, 587 s
  PASS  coverage     3 of 3 items passed, 754 s
  PASS  gatesim      24 of 24 items passed, 790 s
  PASS  macros       15 of 15 items passed, 837 s
  PASS  rtl          6 of 6 items passed, 924 s
  PASS  power        4 of 4 items passed, 926 s
  PASS  lvs          7 of 7 items passed, 1120 s
  PASS  routing      6 of 6 items passed, 1175 s
  PASS  ir           2 of 2 items passed, 1635 s
  PASS  mutants      2 of 2 items passed, 2723 s
  PASS  exceptions   3 of 3 items passed, 2834 s
  PASS  clocks       27 of 27 items passed, 2836 s
  PASS  constrained  26 of 26 items passed, 2837 s
  PASS  sdc          30 of 30 items passed, 2851 s
  PASS  drc          3 of 3 items passed, 3367 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout with no lock beside it. In
the working tree, ``signoff run signoff/<level>.toml --only lock`` passed
at both levels on the same limits.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 16
     - Top run 44
   * - setup slack, worst mode and corner
     - +62.2 ps
     - +22.6 ps (func and capture, SS: ``scan_in[65]`` into the first
       flop of a top chain)
   * - hold slack, worst mode and corner
     - +12.0 ps
     - +2.0 ps (func and capture, FF)
   * - port budgets of the top, func at SS
     -
     - output setup +80.1 ps (``u_slice1/pl_ready`` to ``pl_ready[1]``),
       output hold +107.0 ps
   * - power at the functional peak, TT
     - 32.1 mW
     - 170.4 mW, the four slices included
   * - static IR drop
     - 0.224% (1.57 mV)
     - 1.154% (8.08 mV)
   * - clock latency, skew and slew at SS / TT
     - 235.5 ps, 32.1 ps, 28.4 ps
     - 653.8 ps, 135.8 ps, 48.1 ps
   * - port skew
     - 19.2 ps
     - 42.1 ps
   * - placed cells, cell area
     - 25,916, 4,131 um2
     - 44,572, 6,929 um2
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 99.0%, 97.0%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - throughput, latency
     - 256.0 Gb/s, 8 cycles
     - 1,023.7 Gb/s, 10 cycles

The top's survivors are mutants 13, 92, 100 and 104. The top bench's new
reset check catches mutant 26 (*Aspiring-RXP verification of the top*).

Own checks
----------

The own checks ran in the same checkout, each target on its own: those that
read only the layouts during the top's whole run, and flat timing and the
drop at 1.25 times the power, which read sign-off's results, after the
release runs::

  SCAN RULES PASS: rxp_slice
  SCAN RULES PASS: rxp_top
  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34943 flops, 588 shifts each
  RESET PASS: 11 control outputs known, sweep ended 128 cycles after reset
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 181 of 25916 cells, 0.7%, at most 28% in each level
  SLVT PASS: 2155 of 148236 cells, 1.5%, at most 28% in each level
  HOLD BUFFERS PASS: 2.49% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 7.20% of cell area (under 10%), in every mode
  CLOCK TREE PASS: 1 clocks in mode func
  CLOCK TREE PASS: 1 clocks in mode shift
  CLOCK TREE PASS: 2 clocks in mode func
  CLOCK TREE PASS: 7 clocks in mode shift
  UTILIZATION PASS: rxp_slice
  BIST PASS
  flat timing: func at slow: worst setup slack 7.8 ps, worst hold slack 13.5 ps, 4 instances of rxp_slice
  flat timing: func at fast: worst setup slack 212.1 ps, worst hold slack 3.3 ps, 4 instances of rxp_slice
  flat timing: capture at slow: worst setup slack 7.8 ps, worst hold slack 13.5 ps, 4 instances of rxp_slice
  flat timing: capture at fast: worst setup slack 212.1 ps, worst hold slack 3.3 ps, 4 instances of rxp_slice
  flat timing: shift at slow: worst setup slack 9.9 ps, worst hold slack 13.5 ps, 4 instances of rxp_slice
  flat timing: shift at fast: worst setup slack 211.5 ps, worst hold slack 2.8 ps, 4 instances of rxp_slice
  FLAT TIMING PASS: mode func
  FLAT TIMING PASS: mode capture
  FLAT TIMING PASS: mode shift
  shift drop: VDD 0.079% (0.55 mV) over 66592 pins
  shift drop: VDD 0.593% (4.15 mV) over 210213 pins
  functional, VDD: 1.722% at 1.25 times the power, over all levels
  shift, VDD: 0.840% at 1.25 times the power, over all levels
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power

``make case-flat-timing`` failed on both of its bad inputs there, as
expected (``setup slack -2423.5 ps`` and ``20 instances have no timing
model``). The other bad-input cases were not run again on these layouts.
The BIST check ran five cases: fault-free, and one stuck bit in a macro of
each of the four types, each flagged with its own status bits.

Hand-off views
--------------

``make handoff`` ran in the same checkout after these runs and ended
without error: 582 MB in 58 files in ``build/handoff``, the files of each
level as *Aspiring-RXP integration notes* lists them, with ``SHA256SUMS``
over all of them. Nothing of it is committed.

Not run
-------

- ``make own-checks`` as one target: its checks ran one by one as above.
- The design review case CR-5.6 runs in the top bench but does not show its
  fault (*Aspiring-RXP verification of the top*).

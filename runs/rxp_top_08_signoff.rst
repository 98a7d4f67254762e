Sign-off of the released layouts
================================

Slice run 16 and top run 42 were built from a clean checkout of commit
``cf0b69d`` in a folder of their own (``make slice-final slice-abstract``,
then ``make top-final``, 8 threads), and judged there by whole sign-off runs
with ``--record``, the slice first: ``signoff run signoff/rxp_slice.toml
--record -j 8`` (21 minutes) and ``signoff run signoff/rxp_top.toml --record
-j 12`` (63 minutes). The figures are in ``runs/signoff.csv``. The layouts
are those of the working runs: the final databases' hashes matched those of
slice run 16 and top run 42.

A first clean-checkout run, of ``4a2cff4``, passed the slice and stopped
the top on LVS::

  FAIL  lvs          1 of 3 items passed, 686 s
          fail gds/cells: 1 cells differ between the GDS and the database: rxp_slice is not drawn as in its library

Both levels had generated a via named ``VIA56_2_2_66_58``, with M6
enclosures of 74 and 76 nm, and the top's GDS merge had joined the two
cells. Commit ``cf0b69d`` renames the slice's via cells in its GDS
(*Aspiring-RXP physical design notes*), and the runs below were made on it.

Verdicts
--------

Slice, run 16::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  placement    4 of 4 items passed, 32 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  equiv        6 of 6 items passed, 214 s
  PASS  lvs          7 of 7 items passed, 221 s
  PASS  crossings    4 of 4 items passed, 269 s
  PASS  parasitics   3 of 3 items passed, 360 s
  PASS  electrical   19 of 19 items passed, 361 s
  PASS  corners      14 of 14 items passed, 364 s
  PASS  slack        54 of 54 items passed, 366 s
  PASS  macros       11 of 11 items passed, 713 s
  PASS  routing      6 of 6 items passed, 727 s
  PASS  bench        15 of 15 items passed, 738 s
  PASS  rtl          6 of 6 items passed, 927 s
  PASS  coverage     3 of 3 items passed, 952 s
  PASS  power        3 of 3 items passed, 960 s
  PASS  exceptions   3 of 3 items passed, 997 s
  PASS  constrained  26 of 26 items passed, 1000 s
  PASS  clocks       15 of 15 items passed, 1000 s
  PASS  sdc          29 of 29 items passed, 1006 s
  PASS  gatesim      24 of 24 items passed, 1041 s
  PASS  ir           2 of 2 items passed, 1119 s
  PASS  drc          3 of 3 items passed, 1129 s
  PASS  mutants      2 of 2 items passed, 1246 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, run 42::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 91 s
  PASS  placement    4 of 4 items passed, 94 s
  PASS  design       14 of 14 items passed, 97 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  parasitics   3 of 3 items passed, 294 s
  PASS  electrical   19 of 19 items passed, 298 s
  PASS  slack        63 of 63 items passed, 306 s
  PASS  corners      14 of 14 items passed, 306 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  bench        16 of 16 items passed, 742 s
  PASS  crossings    9 of 9 items passed, 789 s
  PASS  macros       15 of 15 items passed, 806 s
  PASS  gatesim      24 of 24 items passed, 857 s
  PASS  coverage     3 of 3 items passed, 946 s
  PASS  power        4 of 4 items passed, 962 s
  PASS  rtl          6 of 6 items passed, 1286 s
  PASS  lvs          7 of 7 items passed, 1526 s
  PASS  routing      6 of 6 items passed, 1657 s
  PASS  ir           2 of 2 items passed, 1698 s
  PASS  exceptions   3 of 3 items passed, 2895 s
  PASS  clocks       27 of 27 items passed, 2904 s
  PASS  constrained  26 of 26 items passed, 2905 s
  PASS  sdc          30 of 30 items passed, 2916 s
  PASS  mutants      2 of 2 items passed, 3078 s
  PASS  drc          3 of 3 items passed, 3772 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout with no lock beside it. In
the working tree, ``signoff run signoff/<level>.toml --only lock`` passed
at both levels (2 of 2 items each) on the same limits.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 16
     - Top run 42
   * - setup slack, worst mode and corner
     - +62.2 ps
     - +22.6 ps (func and capture, SS: ``scan_in[65]`` into the first
       flop of a top chain)
   * - hold slack, worst mode and corner
     - +12.0 ps
     - +2.0 ps (func and capture, FF: ``u_slice2/hw_data[83]`` into the
       host-write stage)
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
   * - utilization of the core
     - 52.0%
     - 64.7%
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 98.9%, 95.9%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - throughput, latency
     - 256.0 Gb/s, 8 cycles
     - 1,023.7 Gb/s, 10 cycles

The top's surviving mutants are those of top run 31 (13, 26, 92 and 100),
whose reasons stand in *Aspiring-RXP verification of the top*.

Own checks
----------

The project's own checks (``make own-checks``) ran in the same checkout,
each target on its own: those that read only the layouts during the top's
sign-off run, and flat timing and the drop at 1.25 times the power, which
read sign-off's results, after it::

  SCAN RULES PASS: rxp_slice
  SCAN RULES PASS: rxp_top
  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34943 flops, 588 shifts each
  RESET PASS: 11 control outputs known, sweep ended 128 cycles after reset
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 181 of 25916 cells, 0.7%, at most 28% in each level
  SLVT PASS: 2150 of 148236 cells, 1.5%, at most 28% in each level
  HOLD BUFFERS PASS: 2.49% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 7.20% of cell area (under 10%), in every mode
  CLOCK TREE PASS: 1 clocks in mode func
  CLOCK TREE PASS: 1 clocks in mode shift
  CLOCK TREE PASS: 2 clocks in mode func
  CLOCK TREE PASS: 7 clocks in mode shift
  UTILIZATION PASS: rxp_slice
  BIST PASS
  FLAT TIMING FAIL: mode func: setup slack -1.7 ps
  FLAT TIMING FAIL: mode capture: setup slack -1.7 ps
  FLAT TIMING FAIL: mode shift: setup slack -1.4 ps
  FLAT TIMING FAIL: mode shift: hold slack -1.9 ps
  shift drop: 8.67 mW in shift at the typical corner
  shift drop: VDD 0.079% (0.55 mV) over 66592 pins
  shift drop: 60.58 mW in shift at the typical corner
  shift drop: VDD 0.593% (4.15 mV) over 210212 pins
  functional, VDD: 1.722% at 1.25 times the power, over all levels
  shift, VDD: 0.840% at 1.25 times the power, over all levels
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power

Flat timing misses on port paths only, by up to 1.9 ps, as *Closing the
top* sets out; it stays in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` ran in the same checkout after these runs and ended
without error: 582 MB in ``build/handoff``, the files of each level as
*Aspiring-RXP integration notes* lists them, with ``SHA256SUMS`` over all
of them. Nothing of it is committed.

Not run
-------

- ``signoff run --release`` on the top: the whole run takes about an hour,
  and was not made.

Release run of the slice
------------------------

``signoff run signoff/rxp_slice.toml --release -j 6`` in the same checkout
(26 minutes, while other work ran beside it)::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check compares the run's figures with ``runs/signoff.csv``
and found them within the record bar.

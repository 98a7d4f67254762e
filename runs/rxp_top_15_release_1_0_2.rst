Release 1.0.2 run
=================

Release 1.0.2 mends four faults of release 1.0.1 at the ports: a read held
across 16 generation changes placed an old ring's buffer into the new ring,
a completion shorter than its request stopped a slice, ``pl_ready`` and
``cp_ready`` took a transfer at the edge after ``rst_n`` fell, and the
macros were enabled in shift. It also makes release 1.1's frozen check
strict. Each mend is a new layout of both levels.

Slice run 19 and top run 48
---------------------------

The first build of the mended RTL, from a clean checkout of commit
``28289d8`` (10 minutes for both levels on 8 threads; the flow's final check
clean at both), and ``make signoff SIGNOFF_ARGS=--record`` on it:

::

  rxp_slice  FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  rxp_top    FAIL  slack       hold/func/FF and hold/capture/FF: -5.8 ps, scan_in[41] to u_slice2/scan_in[9], 7 ends
  rxp_top    FAIL  clocks      slew/*/TT: 62.8 ps (at most 60), g_slice[1].u_fill_port.high_bits[56]/CLK, 20 of 10,286 pins

Causes: the macro gating ``test_mode & scan_en`` put a gate on the slice's
``scan_en`` port beside the scan flops' own buffer; the port repair fixed
hold in shift mode only, and ``scan_in[41]`` feeds a slice's scan pin
straight through; the fill port's upper clock gate drove its 128 flops over
long wires. The scan swap now gives the gate its own buffer, and the port
repair gained a hold step in func mode at FF (commit ``01ba014``).

Slice run 20 and top run 49
---------------------------

The slice signed off (SIGNOFF PASS, 28 passed). The top's clock tree came
out different: the mean arrival at its registers is 635 ps against 557 ps in
top run 48 (``make top-clock-map``), the slices' pins hang 45 ps later, and
the port repair met 1,000 ends of hold at FF in each of shift (-32.5 ps, with
the outputs held 15 ps stricter) and func (-14.3 ps). Its sign-off failed:

::

  rxp_top  FAIL  electrical  port_buffers: rst_n meets logic (the reset synchronizer's first flop)
  rxp_top  FAIL  slack       hold/func/FF and hold/capture/FF: -22.4 ps, cp_valid to u_cp_stage.out_valid, 418 ends
  rxp_top  FAIL  slack       hold/shift/FF: -8.2 ps, one scan link into g_slice[1].u_pl_stage
  rxp_top  FAIL  gatesim     final/test=shift: rxp_cache_state.sv:558 assertion in u_slice1
  rxp_top  PASS  clocks      (largest register clock slew 56.7 ps at TT in the clock map)

The func hold step ran before the setup steps, and those sped ``cp_valid``'s
paths up again. A hold repair had left the reset synchronizer's first flop
on the ``rst_n`` port. The gate-level shift run simulates the top's scanned
netlist with the slices' RTL inside, so in shift the slices take shifted
values as traffic and their invariants fail. Commits ``cad39f9`` and
``6e34fd9`` disable the slice invariants in test mode, run the hold steps
after the setup steps, and buffer any logic left on an input port's net.

Port repair orders on top run 50's layout
-----------------------------------------

Each order below reran the port repair alone on the same routed top (about 6
minutes) and was read by a session of the repair's own timer in each
sign-off mode at each corner (hold ends below 0, setup ends below 5 ps):

.. list-table::
   :header-rows: 1

   * - Steps (mode:corner:check:margin:stricter output hold)
     - Flow's final check
     - Repair's timer after the steps
   * - func setup, shift setup, shift hold (0, 15), func hold (2), flow setup
     - clean
     - hold: func FF -8.7 ps (cp_valid, 2 ends), shift FF -18.9 ps (139 ends on
       ``hw_*``)
   * - func setup, shift setup, flow setup, shift hold (0, 15), func hold (2)
     - fails (setup -61.8 ps)
     - setup: ``pl_ready[0]`` -61.7 ps at SS, 44 ends; shift ``hw_data`` -65.6 ps
   * - the same with the outputs not held stricter
     - fails (setup -62.2 ps)
     - setup: ``pl_ready[0]`` -61.6 ps; hold: 5 ends at -0.9 ps in shift
   * - the same with margins 1 and 0
     - fails (setup -62.2 ps)
     - setup: ``pl_ready[0]`` -61.6 ps; hold: -0.7 ps (shift), -0.4 ps (func)
   * - setup steps only
     - clean
     - hold: func FF -14.3 ps (1,020 ends), shift FF -17.5 ps (1,176 ends,
       ``pl_ready[0]`` -10.0 ps among them)

A hold step that delays ``pl_ready[0]`` at FF costs it about 65 ps at SS, and
a setup step after the hold steps speeds the input paths up again. Only the
first order keeps the flow's final check clean, so ``make signoff`` took it.
The repair's timer read ``cp_valid``'s end at -8.7 ps where sign-off reads
-24.3 ps.

Slice run 20 and top run 50: the run of record
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a checkout of
commit ``13e8fb6``, whose build folder had been filled in the same tree
through commits with the same sources (the slice is the same layout as in
run 20 above), built the top's port repair again and ran both sign-offs and
the own checks (86 minutes of wall time: the port repair and final stage, 17 minutes for the slice's sign-off and 50 for the top's on 12 cores, and 15 for the own checks). The flow's check of each final stage was clean.

Verdicts
--------

Slice, run 20::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 32 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  macros       11 of 11 items passed, 185 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  bench        15 of 15 items passed, 196 s
  PASS  parasitics   3 of 3 items passed, 204 s
  PASS  electrical   19 of 19 items passed, 208 s
  PASS  corners      14 of 14 items passed, 222 s
  PASS  slack        54 of 54 items passed, 225 s
  PASS  crossings    4 of 4 items passed, 267 s
  PASS  coverage     3 of 3 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 295 s
  PASS  routing      6 of 6 items passed, 508 s
  PASS  rtl          6 of 6 items passed, 510 s
  PASS  gatesim      24 of 24 items passed, 794 s
  PASS  exceptions   3 of 3 items passed, 869 s
  PASS  constrained  26 of 26 items passed, 870 s
  PASS  clocks       15 of 15 items passed, 870 s
  PASS  sdc          29 of 29 items passed, 875 s
  PASS  drc          3 of 3 items passed, 914 s
  PASS  power        3 of 3 items passed, 944 s
  PASS  mutants      2 of 2 items passed, 966 s
  PASS  ir           2 of 2 items passed, 1002 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run 50::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 54 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 88 s
  PASS  grid         7 of 7 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  parasitics   3 of 3 items passed, 195 s
  FAIL  electrical   16 of 19 items passed, 198 s
  FAIL  slack        58 of 63 items passed, 203 s
  PASS  corners      14 of 14 items passed, 203 s
  PASS  crossings    9 of 9 items passed, 507 s
  PASS  bench        16 of 16 items passed, 539 s
  PASS  macros       15 of 15 items passed, 623 s
  PASS  power        4 of 4 items passed, 696 s
  PASS  coverage     3 of 3 items passed, 729 s
  PASS  gatesim      24 of 24 items passed, 781 s
  PASS  rtl          6 of 6 items passed, 786 s
  PASS  routing      6 of 6 items passed, 982 s
  PASS  lvs          7 of 7 items passed, 1044 s
  PASS  ir           2 of 2 items passed, 1095 s
  PASS  exceptions   3 of 3 items passed, 2338 s
  PASS  clocks       27 of 27 items passed, 2339 s
  PASS  constrained  26 of 26 items passed, 2340 s
  PASS  sdc          30 of 30 items passed, 2349 s
  PASS  mutants      2 of 2 items passed, 2788 s
  PASS  drc          3 of 3 items passed, 3016 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rxp_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's failed items::

  fail slew/func/SS: 1 pins over; worst output3901/Y 0.3227 ns (at most 0.32)
  fail slew/capture/SS: 1 pins over; worst output3901/Y 0.3227 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst output3901/Y 0.3227 ns (at most 0.32)
  fail hold/func/TT: -0.013859 ns (at least 0), cp_valid to u_cp_stage.out_valid$_DFFE_PP_/D; 1 of 23417 endpoints miss, by 0.01386 ns in all
  fail hold/func/FF: -0.024317 ns (at least 0), cp_valid to u_cp_stage.out_valid$_DFFE_PP_/D; 433 of 23417 endpoints miss, by 1.793 ns in all
  fail hold/capture/TT: -0.013859 ns (at least 0), cp_valid to u_cp_stage.out_valid$_DFFE_PP_/D; 1 of 33501 endpoints miss, by 0.01386 ns in all
  fail hold/capture/FF: -0.024317 ns (at least 0), cp_valid to u_cp_stage.out_valid$_DFFE_PP_/D; 433 of 33501 endpoints miss, by 1.793 ns in all
  fail hold/shift/FF: -0.008276 ns (at least 0), g_slice[0].u_pl_stage.out_data[24]$_DFF_P_/QN to g_slice[1].u_pl_stage.out_data[6]$_DFF_P_/SI; 1 of 23330 endpoints miss, by 0.008276 ns in all


Own checks
----------

::

  SCAN RULES PASS: rxp_slice
  SCAN RULES PASS: rxp_top
  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34994 flops, 588 shifts each
  RESET PASS: 11 control outputs known, sweep ended 128 cycles after reset
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 80 of 25666 cells, 0.3%, at most 28% in each level
  SLVT PASS: 3253 of 146582 cells, 2.2%, at most 28% in each level
  HOLD BUFFERS PASS: 2.21% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 5.10% of cell area (under 10%), in every mode
  CLOCK TREE PASS: 1 clocks in mode func
  CLOCK TREE PASS: 1 clocks in mode shift
  CLOCK TREE PASS: 2 clocks in mode func
  CLOCK TREE PASS: 7 clocks in mode shift
  UTILIZATION PASS: rxp_slice
  FLAT TIMING PASS: mode func
  FLAT TIMING FAIL: mode func: hold slack -24.5 ps
  FLAT TIMING PASS: mode capture
  FLAT TIMING FAIL: mode capture: hold slack -24.5 ps
  FLAT TIMING PASS: mode shift
  FLAT TIMING FAIL: mode shift: hold slack -36.1 ps
  SHIFT DROP PASS: figures in /work/rel102c/build/own_checks/rxp_slice/shift_ir.tsv
  SHIFT DROP PASS: figures in /work/rel102c/build/own_checks/rxp_top/shift_ir.tsv
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power
  BIST PASS
  own-checks: 15 passed, 1 failed

Figures against release 1.0.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (slice run 18, top run 47)
     - Release 1.0.2 (slice run 20, top run 50)
   * - slice setup and hold slack
     - +62.2 ps, +12.0 ps
     - +43.6 ps, +11.4 ps
   * - slice power and IR drop
     - 32.1 mW, 0.224%
     - 32.0 mW, 0.253%
   * - top setup slack, worst mode and corner
     - +32.0 ps
     - +32.1 ps
   * - top hold slack, worst mode and corner
     - +2.0 ps
     - -24.3 ps (func and capture, FF)
   * - top power and IR drop, functional peak
     - 170.3 mW, 1.154%
     - 170.3 mW, 1.219%
   * - top port skew and clock slew
     - 42.1 ps, 48.1 ps
     - 49.3 ps, 56.6 ps
   * - top clock latency and skew, SS
     - 654 ps, 136 ps (top run 42)
     - 612 ps, 179 ps
   * - top throughput and latency
     - 1,023.6 Gb/s, 10 cycles
     - 1,023.6 Gb/s, 10 cycles
   * - top coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
   * - mutants, slice and top, all and control
     - slice 29 of 30, 16 of 20; top 29 of 30, 17 of 20
     - slice 28 of 30, 16 of 20; top 28 of 30, 17 of 20
   * - placed cells, slice and top
     - 25,916 and 44,572 (148,236 in all)
     - 25,666 and 43,918 (146,582 in all)
   * - hold buffers, slice and top (own check)
     - 2.49%, 7.20%
     - 2.21%, 5.10%
   * - flat timing, setup and hold (own check)
     - +9.9 ps, +2.4 ps
     - +22.3 ps, -36.1 ps (shift, FF; func -24.5 ps)
   * - IR drop at 1.25 times, functional and shift (own check)
     - 1.72%, 0.84%
     - 1.76%, 1.00%

The new survivors of the mutant checks, 12 of the slice and 29 of the top,
change the macro gating of shift, which the benches cannot see at the
ports; ``make shift-macro-case`` fails on both (*Aspiring-RXP verification
of the top*).

Runs before the mends
---------------------

The project's cases on release 1.0.1's RTL (commit ``fd0ee96``) with the
current bench, and on release 1.0.2's:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0.1's RTL
     - Release 1.0.2's RTL
   * - ``config`` (held read across 16 generations)
     - ``ERROR: stream 0 packet 21 queue 299: write line 00000044af0008fd [0:63] ..., expected line 00000044af0003b5``
     - pass
   * - ``order`` (completion counts that differ)
     - ``ERROR: stream 2: a beat offered for 3013 cycles was not taken (cycle 13083)``
     - pass
   * - ``reset``, ``bist_reset``, ``shift`` (readys at the fall of ``rst_n``)
     - ``ERROR: readys 10000 (cp_ready, pl_ready) 1 ps after rst_n fell at 5518.131 ns``
     - pass
   * - ``make shift-macro-case``
     - ``1761 macro accesses while test_mode and scan_en were high, the first by ...u_slice0.u_state_ram.u_macro.u_write_check at 1067.5 ns``
     - pass
   * - ``make completion-cases``
     - ``reuse`` and ``short`` fail
     - 5 passed
   * - ``make eco-frozen-cases``
     - the earlier generator passed 1 of 18
     - 18 passed

Not run
-------

- No run with ``--release``: the top fails, and the record run came first.
- ``make handoff`` was not run on this layout, since the top is not signed
  off.
- Release 1.1's ECO was not run on the new layout.

Release 1.1: the look-latency ECO
==================================

Release 1.1 replaces each slice's look map in the top and changes how the
ring index takes its picks, so that a look comes within 11,298 cycles of
the op that asked for it under any load (*Look latency (release 1.1)*). The
RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which
``make eco-sources`` applies to a copy in ``build/eco1``. ``rtl/`` and
``tb/`` stay release 1.0.1's, so ``make signoff`` still rebuilds and signs
off release 1.0.1 beside the ECO.

``make eco`` took the patch into release 1.0.1's routed top in the build of
the release 1.0.1 run (top run 47, copied with its sign-off runs), and
``signoff run signoff/rxp_top_eco1.toml -j 12`` judged it as ECO run 3.
ECO runs 1 and 2 were stopped after a failed check, each mended below.
This is not yet the clean-checkout run of release 1.1.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Unit, each slice
     - Release 1.0.1
     - Release 1.1
   * - look map
     - four rows in order and a scan of all 256 rows, 249 cells, 52
       registers
     - a want bit and a named queue for each row, picked in turn from the
       last taken row, 2,739 cells, 578 registers
   * - ring index's issue
     - configuration ops first, reports and looks in turn
     - the same, but an op class that misses a free cycle holds the issue
       in its turn (3 missed flags, 2-bit holder and last holder)

The bench patch checks the bound at the ports in every run and prints
``FIGURE look_latency_cycles`` in ``workload``, ``config`` and
``reconfig``. On the released RTL it fails two of its twelve runs (the
failing lines, from the bench's own logs)::

  minsize  %Error: rxp_top_tb_pkg.sv:786: Assertion failed in rxp_top_tb_pkg.rxp_top_tb_model.look_overdue:
           queue 331: look after the doorbell at cycle 41696, its op shown at cycle 41704,
           still missing after 11352 cycles, allowed 11303
  config   %Error: rxp_top_tb.sv:596: Assertion failed in rxp_top_tb.watch_payload:
           queue 1: stream 0 paused 11715 cycles waiting for the refill after a consumption, allowed 11714

On release 1.1 all twelve pass.

The ECO stage
-------------

``make eco`` (about 7 minutes on 8 threads) synthesized the patched top with
the release's script (35,170 cells), compared every compare point's fan-in
with the release's synthesis, and patched a copy of the released
``6_final.odb``::

  compare points: 18122 in the new netlist, 2127 built anew, 2444 changed
  registers: 2340 added, 224 removed, 0 of another kind, 2340 on a new clock net
  [INFO FLW-0992] eco patch: 224 registers removed, 2340 registers and 8373 gates added, 0 ties,
                  30 leaf buffers, 2444 points reconnected, 2340 flops stitched, 1073 gates swept
  [INFO FLW-0993] eco patch: routed, wires of 48328 nets taken up
  [INFO FLW-0996] eco patch: worst setup slack -13.5 ps, worst hold slack -14.9 ps after repair
  [INFO FLW-0963] eco finish: 317 cells added, wires of 64 nets taken up; worst setup slack 4.1 ps, worst hold slack 1.1 ps
  check of 6_final: clean
  Verdict: EQUIVALENT (exit 0)

Every new flop is a scan flop in the nearest chain with room. 24 of the 32
chains of the top's group now hold exactly 400 flops, the limit. The patch
was larger than 3,000 gates, so the stage routed the whole top anew rather
than incrementally: an incremental route of it had run for over 25 minutes
and left violations in the channels beside the cones. That is why every
signal net counts as rerouted.

.. list-table:: Against release 1.0.1's final DEF (``build/eco1/summary.txt``)
   :header-rows: 1

   * - Figure
     - Count
   * - cells added (8,354 gates of the cones, 2,340 registers, 2,402 hold
       buffers, the rest repair and leaf buffers)
     - 13,973
   * - cells removed
     - 1,313
   * - cells resized
     - 384
   * - cells moved
     - 52
   * - nets rerouted
     - 24,606

ECO run 1 read ten ends 3.8 ps short of hold at FF
(``u_completion.read_q_data[2]`` to ``g_slice[1].u_fill_port.low_bits[2]``),
where the flow's extraction had read +2.5 ps. The capture clock runs
through the leaf net ``clknet_leaf_0__14054_``, which also drives the tree
buffer above the fill port's clock gate, and the patch hung 33 new
registers on it (7 sinks in release 1.0.1, 40 now), so that branch came
later. The last repair of the stage now
takes hold to 8 ps on the ends that miss, the routed repair's margin, and
setup to 6 ps, since with 2 ps the repair's own routes took setup from
+1.8 ps on the placement to -2.4 ps. A sign-off slack run on the result
passed (setup +23.7 ps, hold +1.0 ps) before ECO run 2 started.

ECO run 2 failed its frozen check on one clock-tree change::

  fail clock_tree: 1 changes: clkbuf_leaf_37__14054_ (removed)

That tree buffer stays placed, but every register under it belonged to the
old look map, so its leaf net is empty and the buffer has left the tree.
The stage sweeps no clock buffer, so ``scripts/eco_frozen.py`` now lists
such buffers in a group of their own, and ECO run 3 started on the same
layout with that list.

.. list-table:: Timing on the flow's constraints, final stage (ps)
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1
   * - setup, slow
     - +4.2
     - +4.0
   * - setup, fast
     - +192.9
     - +193.5
   * - hold, slow
     - +11.6
     - +17.3
   * - hold, fast
     - +4.2
     - +1.1

Sign-off of the ECO'd top
-------------------------

ECO run 3 (63 minutes on 12 cores, beside slice run 18)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 92 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  structure    7 of 7 items passed, 121 s
  PASS  grid         7 of 7 items passed, 186 s
  PASS  design       14 of 14 items passed, 200 s
  PASS  parasitics   3 of 3 items passed, 361 s
  PASS  electrical   19 of 19 items passed, 364 s
  PASS  slack        63 of 63 items passed, 375 s
  PASS  corners      14 of 14 items passed, 381 s
  PASS  bench        16 of 16 items passed, 667 s
  PASS  macros       15 of 15 items passed, 670 s
  PASS  frozen       7 of 7 items passed, 680 s
  PASS  crossings    9 of 9 items passed, 775 s
  PASS  gatesim      24 of 24 items passed, 1086 s
  PASS  coverage     3 of 3 items passed, 1098 s
  PASS  rtl          6 of 6 items passed, 1191 s
  PASS  power        4 of 4 items passed, 1237 s
  PASS  lvs          7 of 7 items passed, 1369 s
  PASS  routing      6 of 6 items passed, 1430 s
  PASS  equiv        6 of 6 items passed, 1757 s
  PASS  ir           2 of 2 items passed, 1835 s
  PASS  exceptions   3 of 3 items passed, 3239 s
  FAIL  clocks       20 of 27 items passed, 3240 s
  PASS  constrained  26 of 26 items passed, 3240 s
  PASS  sdc          30 of 30 items passed, 3250 s
  PASS  mutants      2 of 2 items passed, 3484 s
  PASS  drc          3 of 3 items passed, 3745 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL rxp_top_eco1 (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

The two misses of ``clocks``::

  fail slew/func/TT: 241.77 ps (at most 60), u_prefetch.g_slice[1].u_look_map.halves[228]$_DFFE_PP_/CLK; 150 of 12367 pins over
  fail port_skew/func/SS/clk: 0.056861 ns (at most 0.05), u_cp_stage.out_data[23]$_DFF_P_/CLK at 0.7214, mean 0.6646; 149 of 6445 port registers over

The slew miss is the stage's own: ``halves[228]`` of slice 1 hangs on the
existing leaf ``clknet_leaf_12__14054_``, which took the patch's registers
up to its 40 sinks, far from its buffer. The port skew is 56.9 ps at SS
(51.2 ps at TT), where release 1.0.1 gave 42.1 ps. Its register,
``u_cp_stage.out_data[23]``, is alone on its leaf, so the delay comes from
the tree above it, which gained 30 leaf buffers and 2,340 sinks; which
branch moved is not yet traced. ``record`` has no row for the new
configuration, since a run with ``--record`` should follow a passing run.
All three stand in ``signoff/pending``. The next step is to give the
patch's registers leaf buffers of their own, next to their groups, and
hang none on an existing leaf, which also keeps the released registers'
clocks where they were.

.. list-table:: Release 1.0.1 (top run 47) against release 1.1 (ECO run 3)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup, worst mode and corner
     - +32.0 ps
     - +23.7 ps
   * - hold, worst mode and corner
     - +2.0 ps
     - +1.0 ps (shift, FF)
   * - static IR drop, functional peak
     - 1.154% at 170.3 mW
     - 1.420% (9.94 mV) at 175.8 mW
   * - clock slew, port skew
     - 48.1 ps, 42.1 ps
     - 241.8 ps, 56.9 ps (misses)
   * - longest look latency printed by the bench
     - no bound; the bench printed 1,599 (``config``)
     - 1,349 cycles (``workload``), goal at most 11,298
   * - ``minsize`` rate
     - 221.1 Gb/s
     - 356.9 Gb/s, goal at least 300
   * - cells added, removed, resized, moved
     -
     - 13,973, 1,313, 384, 52 (goal for added at most 32,000)
   * - nets rerouted (sign-off's count)
     -
     - 39,900
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 15 of 20 (at least 26 and 14)
   * - logic cells of the top (``build/eco1/summary.txt``)
     - 44,581
     - 57,241

Own checks on the ECO'd top
---------------------------

``make own-checks-eco1`` repeats every own check on the ECO's final stage and
ECO run 3, in ``build/own_checks_eco1``, with the released slice::

  SCAN RULES PASS: rxp_top              (group top: 32 of 32 chains traced, 12247 flops, 316 to 400 a chain)
  SCAN PASS: 96 chains, 37075 flops, 600 shifts each
  RESET PASS: 7 control outputs known, sweep ended 259 cycles after reset
  SLVT PASS: 3036 of 160896 cells, 1.9%, at most 28% in each level
  HOLD BUFFERS PASS: 7.60% of cell area (under 10%), in every mode
  CLOCK TREE PASS: 2 clocks in mode func
  CLOCK TREE PASS: 7 clocks in mode shift
  flat timing: shift at slow: worst setup slack 13.0 ps, worst hold slack 22.6 ps
  flat timing: shift at fast: worst setup slack 216.8 ps, worst hold slack 0.8 ps
  functional, VSS: 2.015% at 1.25 times the power, over all levels
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power
  BIST PASS
  own-checks: 16 passed, 0 failed

The own clock-tree check reports skew and insertion and bounds neither, so
it passes where sign-off's slew and port skew limits fail.

Not run
-------

- No clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of release 1.1:
  its sign-off does not pass yet.
- No whole run with ``--record`` of ``rxp_top_eco1``.
- ``make handoff`` was not run on the ECO'd top.

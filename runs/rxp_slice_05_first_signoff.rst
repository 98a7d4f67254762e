First sign-off run of the slice
===============================

We ran the whole sign-off command once on the routed slice of run 7
(``runs/rxp_slice_04_to_gds.rst``), from a copy of its synthesized netlist,
DEF and GDS, in every mode (``func``, ``capture``, ``shift``) at the slow,
typical and fast corners. It passed 24 checks and failed five::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: 9 unread inputs not listed ...: pl_len[10], ...
  ERROR power        0 of 1 items passed
        error run: power.workload is plusargs, or one of the bench's runs: ...
  FAIL  rtl          4 of 6 items passed
        fail registers: 35 of 6191 registers' next states differ from the RTL: u_cache_state.count_inc, ...
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL rxp_slice (not signed off): 24 passed; failed: rtl, structure, power, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup slack, worst mode and corner
     - +40.3 ps (func and capture, SS)
   * - hold slack, worst mode and corner
     - +7.9 ps (every mode, FF)
   * - clock latency, skew, slew at TT
     - 284 ps, 32 ps, 28.9 ps
   * - port skew
     - 18.5 ps
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - placed cells, utilization
     - 27,142, 58.2%
   * - lines, branches covered
     - 98.9%, 97.8%
   * - mutants caught, all and control
     - 90%, 75%

Causes and what followed:

- ``structure``: the slice reads only ``pl_len[4:0]``, the byte count of a
  packet's last beat, because a packet ends at ``pl_eop``. The configuration
  now lists ``pl_len`` under ``[[allow]]`` with that reason.
- ``power`` and ``ir``: the workload must be named as the run is
  (``test=peak,seed=1``); the configuration now does so. Neither check has
  run yet, so the slice's static IR drop is still unmeasured here.
- ``rtl``: the cache-state unit changed after run 7 was synthesized, so the
  layout is older than the RTL. The next layout run from the current RTL
  answers it.
- ``record``: no ``runs/signoff.csv`` exists until a run with ``--record``.

Slice sign-off after the grid change
====================================

We rebuilt the slice from a clean checkout with the denser grid of
``runs/rxp_slice_07_ir_drop.rst`` (``make slice-final``) and ran the whole
sign-off command with ``--record``. The first attempt failed only because
the pending row for the IR drop had nothing left under it::

  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row rxp_slice:ir: remove the row

With the row removed, the second run signed the slice off::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS rxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the grid change
     - This run
   * - IR drop, worst rail
     - 0.67%
     - 0.23%
   * - setup slack, worst mode and corner
     - +53.8 ps
     - +46.2 ps
   * - hold slack, worst mode and corner
     - +10.6 ps
     - +7.5 ps
   * - power at the peak-power workload
     - 32.1 mW
     - 32.3 mW
   * - placed cells, utilization
     - 26,867, 58.1%
     - 27,235, 58.3%
   * - clock latency and skew
     - 289 ps, 26 ps
     - 297 ps, 23 ps
   * - lines, branches covered
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - mutants caught, all and control
     - 96.7%, 80%
     - 96.7%, 80%

``runs/signoff.csv`` holds this run's figures. The slice's figures that rest
on the SRAM macros' typical-only views (their timing and their power) are
estimates. The project's own checks (scan shift on the final netlist, shift
IR at 1.25 times its power, flat timing) were not run on this layout, and
the top is not routed, so the block as a whole is not signed off.

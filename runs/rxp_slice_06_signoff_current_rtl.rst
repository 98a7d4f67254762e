Sign-off run of the slice on the current RTL
============================================

We rebuilt the slice from a clean checkout (``make slice-final``, eight
threads, 2 minutes 27 seconds from synthesis to GDS) on the RTL that cuts a
packet whose queue changed generation, and ran the whole sign-off command
with ``--record``. Every check passed but the static IR drop::

  PASS  slack        54 of 54 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.66857 % (at most 0.3), 4.68 mV at u_state_ram.u_macro (40.468, 144.24)
        fail drop/VSS: 0.46957 % (at most 0.3), 3.29 mV at u_state_ram.u_macro (40.468, 143.856)
  SIGNOFF FAIL rxp_slice (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (run 7 layout)
     - This run
   * - setup slack, worst mode and corner
     - +40.3 ps
     - +53.8 ps
   * - hold slack, worst mode and corner
     - +7.9 ps
     - +10.6 ps
   * - hold buffers (flow's count)
     - 2.9% of cell area
     - 3.0% of cell area
   * - power at the peak-power workload
     - not run
     - 32.1 mW
   * - IR drop, VDD and VSS
     - not run
     - 0.67% and 0.47% (limit 0.3%)
   * - placed cells, utilization
     - 27,142, 58.2%
     - 26,867, 58.1%
   * - lines, branches covered
     - 98.9%, 97.8%
     - 99.2%, 98.1%
   * - mutants caught, all and control
     - 90%, 75%
     - 96.7%, 80%

The lock check was not applicable in the clean checkout, which has no locked
files beside it. ``runs/signoff.csv`` holds this run's figures.

The drop peaks at the register file in the north middle of the slice, which
the slice's M6 supply pins feed only through the macro grid over its M4
pins. The grid is the next change; the miss stands in ``signoff/pending``.

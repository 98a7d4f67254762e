Runs
====

Each row is one run of the flow from a clean build folder. Setup and hold
slacks are the worst over the slow and fast corners, with the sign-off
derates and uncertainties, ideal clocks and placement-estimated wires until
the clock tree is built. Area is the cells, taps and macros, with the
utilization of the core in brackets. Overflow is the global placer's final
overflow. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells after synthesis (registers)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - slice
     - detailed placement
     - 25,971 (5,882)
     - +60.7
     - 0
     - +7.8
     - 0.099
     - not routed
     - 7,269 (57.7%)
     - `First placement of the slice <rxp_slice_01_first_placement.rst>`_
   * - 2
     - slice
     - detailed placement
     - 26,317 (6,150)
     - +41.0
     - 0
     - +10.8
     - 0.099
     - not routed
     - 7,357 (58.4%)
     -
   * - 3
     - slice
     - detailed placement
     - 26,047 (6,152)
     - +37.3
     - 0
     - +9.3
     - 0.099
     - not routed
     - 7,343 (58.3%)
     - `First placement of the slice <rxp_slice_01_first_placement.rst>`_

Runs 2 and 3 repeat run 1 on later versions of the slice's RTL, with the
same flow and plan. The picture of run 3 is ``rxp_slice_placed.png``.

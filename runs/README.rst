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
   * - 4
     - slice
     - detailed placement; equivalence failed
     - 23,256 (6,126)
     - not kept
     - 0
     - +7.5
     - 0.100
     - not routed
     - 7,063 (56.0%)
     - `Equivalence against a moving RTL <rxp_slice_02_rtl_copy.rst>`_
   * - 5
     - slice
     - detailed placement, equivalence passed
     - 23,434 (6,207)
     - +28.5
     - 0
     - +12.4
     - 0.100
     - not routed
     - 7,099 (56.3%)
     - `Equivalence against a moving RTL <rxp_slice_02_rtl_copy.rst>`_
   * - 6
     - slice
     - scan stitch failed
     - 25,933 (6,769)
     -
     -
     -
     -
     - not routed
     -
     - `Slice scan chains over their limit <rxp_slice_03_scan_capacity.rst>`_
   * - 1
     - top
     - scan stitch failed
     - 22,199 (7,869)
     -
     -
     -
     -
     - not routed
     -
     - `First placement of the top <rxp_top_01_first_placement.rst>`_
   * - 2
     - top
     - global placement, with chains of up to 500 flops
     - 22,199 (7,869)
     - -228.2
     - -1,272
     - +3.4
     - 0.100
     - not routed
     - 70,503 (73.3%)
     - `First placement of the top <rxp_top_01_first_placement.rst>`_

Runs 2 and 3 repeat run 1 on later versions of the slice's RTL, with the
same flow and plan. The picture of run 5 is ``rxp_slice_placed.png``. The
top's runs place the slice's abstract from its run 5.

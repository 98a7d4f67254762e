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
   * - 7
     - slice
     - GDS
     - 23,710 (6,203)
     - +34.2
     - 0
     - +9.1
     - 0.098; routed 0
     - 0
     - 7,339 (58.2%)
     - `The slice from the clock tree to its GDS <rxp_slice_04_to_gds.rst>`_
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

   * - 3
     - top
     - global placement, 140 um outline, 32 chains
     - 26,045 (10,208)
     - -92.1
     - -532
     - -1.1
     - 0.099
     - not routed
     - 71,807 (74.7%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 4
     - top
     - detailed placement, 160 um outline
     - 26,045 (10,208)
     - -427.2
     - -1,453
     - +1.2
     - 0.099
     - not routed
     - 71,834 (65.2%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 5
     - top
     - detailed placement, repaired; internal paths at 5 ns
     - 26,045 (10,208)
     - 0.0
     - 0
     - +0.8
     - 0.099
     - not routed
     - 71,758 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 6
     - top
     - detailed placement
     - 26,235 (10,227)
     - -1.6
     - -1.6
     - +1.1
     - 0.094
     - not routed
     - 71,769 (65.2%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 7
     - top
     - global routing, stopped: hold and overflow
     - 26,456 (10,227)
     - -319.4
     - -29,524
     - -24.2
     - 0.091; routed 270 tiles
     - not routed
     - 75,203 (68.3%)
     - `First clock tree of the top <rxp_top_03_clock_tree.rst>`_

Runs 2 and 3 repeat run 1 on later versions of the slice's RTL, with the
same flow and plan. The picture of run 5 is ``rxp_slice_placed.png``. The
top's runs 1 and 2 place the slice's abstract from its run 5, runs 3 to 5 the
placed slice of the current RTL, and run 6 the final abstract of slice run 7.
Slice run 7's overflow is the global placer's, followed by that of global
routing. In top runs 3 and 4 the flow's SDC left the top's own registers
timed at 5 ns, as *Top placement within the period* explains, so their
figures cover only the paths to and from ports; run 5's WNS of 0 rests on
that too. The picture of top run 6 is ``rxp_top_placed.png``.

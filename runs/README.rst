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
   * - 8
     - slice
     - GDS
     - 23,392 (6,207)
     - +49.2
     - 0
     - +10.9
     - 0.099; routed 0
     - 0
     - 7,323 (58.1%)
     -
   * - 9
     - slice
     - GDS, scan enable buffered
     - 23,392 (6,207)
     - +79.6
     - 0
     - +10.2
     - 0.098; routed 0
     - 0
     - 7,345 (58.3%)
     - `The slice from the clock tree to its GDS <rxp_slice_04_to_gds.rst>`_
   * - 10
     - slice
     - GDS, clock tree of large buffers
     - 23,392 (6,207)
     - +97.0
     - 0
     - +10.3
     - 0.098; routed 0
     - 0
     - 7,281 (57.8%)
     - `The slice from the clock tree to its GDS <rxp_slice_04_to_gds.rst>`_
   * - 11
     - slice
     - GDS, denser M5 straps, taps from the whole tree
     - 23,392 (6,207)
     - +65.5
     - 0
     - +5.3
     - 0.098; routed 0
     - 0
     - 7,277 (57.7%)
     - `The slice from the clock tree to its GDS <rxp_slice_04_to_gds.rst>`_
   * - 12
     - slice
     - GDS and abstract from a clean checkout, whole sign-off
     - 23,387 (6,207)
     - +65.5
     - 0
     - +10.4
     - 0.098; routed 0
     - 0
     - 7,277 (57.7%)
     - `The slice's first full pass <rxp_slice_09_full_pass.rst>`_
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
     - `First clock trees of the top <rxp_top_03_clock_tree.rst>`_

   * - 8
     - top
     - detailed placement
     - 26,456 (10,227)
     - -66.0
     - -79.5
     - +1.3
     - 0.091
     - not routed
     - 71,755 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 9
     - top
     - detailed placement, scan enable buffered
     - 26,283 (10,227)
     - 0.0
     - 0
     - +1.3
     - 0.091
     - not routed
     - 71,738 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_

   * - 10
     - top
     - global routing, stopped: congestion
     - 26,283 (10,227)
     - -521.0
     - -2,280
     - -160.9
     - 0.091; not routed
     - not routed
     -
     - `First clock trees of the top <rxp_top_03_clock_tree.rst>`_

   * - 11
     - top
     - detailed placement
     - 26,221 (10,227)
     - -282.9
     - -36,602
     - +1.1
     - 0.089
     - not routed
     - 71,720 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 12
     - top
     - detailed placement, fill ports' regions into the column
     - 26,221 (10,227)
     - 0.0
     - 0
     - +1.2
     - 0.097
     - not routed
     - 71,741 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 13
     - top
     - clock tree, stopped: scan_en into the gates, hold buffers
     - 26,221 (10,227)
     - -328.4
     - -1,268
     - +5.9
     - 0.097
     - not routed
     - 72,787 (66.1%)
     - `First clock trees of the top <rxp_top_03_clock_tree.rst>`_
   * - 14
     - top
     - global routing, stopped: congestion
     - 26,253 (10,227)
     - -298.3
     - -1,036
     - +8.4
     - 0.094; not routed
     - not routed
     -
     - `First clock trees of the top <rxp_top_03_clock_tree.rst>`_
   * - 15
     - top
     - detailed placement
     - 26,529 (10,227)
     - -12.1
     - -30.6
     - -0.3
     - 0.095
     - not routed
     - 71,758 (65.1%)
     - `Top placement within the period <rxp_top_02_placement.rst>`_
   * - 16
     - top
     - global routing, congestion (``GRT-0232``)
     - 26,013 (10,228)
     - -62.9 after the tree
     - not kept
     - -24.4 after the tree
     - 54,727 gcell edges
     - not routed
     - not kept
     - `First full pass of the top <rxp_top_04_first_full_pass.rst>`_
   * - 17
     - top
     - detailed routing, 181 violations; no parasitics
     - 26,013 (10,228)
     - -17.0 at global routing
     - -24.0
     - not kept
     - 7 gcell edges
     - 181
     - 73,378 (67%)
     - `First full pass of the top <rxp_top_04_first_full_pass.rst>`_
   * - 18
     - top
     - global routing, no pin access (``DRT-0073``)
     - 26,013 (10,228)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not kept
     - `First full pass of the top <rxp_top_04_first_full_pass.rst>`_
   * - 19
     - top
     - GDS; whole sign-off stopped in its DRC
     - 26,013 (10,228)
     - -54.0
     - -2,489.7
     - +2.4 flow, -155.0 sign-off
     - 35 tiles
     - 0
     - 73,510 (67%)
     - `First full pass of the top <rxp_top_04_first_full_pass.rst>`_
   * - 20
     - top
     - GDS, whole sign-off in every mode
     - 26,284 (10,230)
     - 0.0 flow, +7.9 sign-off
     - 0
     - +7.5 flow, -131.6 sign-off
     - 13 tiles
     - 0
     - 73,463 (67%)
     - `First full pass of the top <rxp_top_04_first_full_pass.rst>`_
   * - 13
     - slice
     - GDS, 85.806 x 169.56 um
     - 22,837 (6,207)
     - +69.9
     - 0
     - +7.4
     - 0
     - 0
     - 7,297 (52.1%)
     - `The top's clock tree <rxp_top_05_clock_tree.rst>`_
   * - 14
     - slice
     - GDS; ``pl_ready`` at 450 ps, repair on the routed layout
     - 22,837 (6,207)
     - +63.8
     - 0
     - +11.9
     - 0
     - 0
     - 7,310 (52.2%)
     - `The top's clock tree <rxp_top_05_clock_tree.rst>`_
   * - 15
     - slice
     - GDS; scan links grouped by clock gate; whole sign-off
     - 22,837 (6,207)
     - +34.5
     - 0
     - +11.9
     - 0
     - 0
     - 7,283 (52.0%)
     - `The top's clock tree <rxp_top_05_clock_tree.rst>`_
   * - 21 to 30
     - top
     - clock tree, global routing or GDS
     - 26,533 (10,235)
     -
     -
     -
     -
     -
     -
     - `The top's clock tree <rxp_top_05_clock_tree.rst>`_
   * - 31
     - top
     - GDS, 168 x 731 um; whole sign-off
     - 26,533 (10,235)
     - -16.5 flow (+5.1 before fill)
     - -16.5
     - +9.0 flow
     - 63 tiles
     - 0
     - 78,417 (65%)
     - `The top's clock tree <rxp_top_05_clock_tree.rst>`_

   * - 16
     - slice
     - GDS; M6 pairs centred, SRAM clock buffers on straps, views without
       input drivers
     - 22,837 (6,207)
     - +53.4
     - 0
     - +12.5
     - 0
     - 0
     - 7,281 (52.0%)
     - `Static IR drop of the slice on its 52% outline <rxp_slice_10_ir_drop.rst>`_
   * - 17
     - slice
     - GDS; host-write outputs held 70 ps; taken back
     - 22,837 (6,207)
     - +63.7
     - 0
     - +11.8
     - 0
     - 0
     - 7,405 (52.9%)
     - `Static IR drop of the slice on its 52% outline <rxp_slice_10_ir_drop.rst>`_
   * - 33 to 41
     - top
     - GDS
     - 26,533 (10,235)
     -
     -
     -
     - 170 to 379 tiles
     - 0
     -
     - `Closing the top <rxp_top_07_closing.rst>`_
   * - 42
     - top
     - GDS on slice run 16; whole sign-off
     - 26,533 (10,235)
     - -14.1 flow, +22.6 sign-off
     - -31.3 flow
     - +4.2 flow, +2.0 sign-off
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `Closing the top <rxp_top_07_closing.rst>`_
   * - 43
     - top
     - run 42's routed database, port repair
     - 26,533 (10,235)
     - -4.5 flow
     - -17.1 flow
     - +4.2 flow
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `Port repair in sign-off's modes <rxp_top_09_port_repair.rst>`_
   * - 44
     - top
     - GDS from a clean checkout of ``8d8a8b7``; release run
     - 26,533 (10,235)
     - -4.5 flow, +22.6 sign-off
     - -17.1 flow
     - +4.2 flow, +2.0 sign-off
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `Port repair in sign-off's modes <rxp_top_09_port_repair.rst>`_
   * - 45
     - top
     - GDS from a clean checkout of ``7732f27`` on a new machine; slack
     - 26,533 (10,235)
     - -4.5 flow, +22.6 sign-off
     - -17.1 flow
     - +4.2 flow, +2.0 sign-off
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `The top's build ends clean <rxp_top_11_clean_build.rst>`_
   * - 46
     - top
     - run 45's routed database, port repair with the flow's session
     - 26,533 (10,235)
     - +4.2 flow, +32.0 sign-off
     - 0 flow
     - +4.2 flow, +2.0 sign-off
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `The top's build ends clean <rxp_top_11_clean_build.rst>`_
   * - 18
     - slice
     - GDS from a clean checkout of ``fd0ee96``; release 1.0.1 run
     - 22,837 (6,207)
     - +53.4 flow, +62.2 sign-off
     - 0
     - +12.5 flow, +12.0 sign-off
     - 0
     - 0
     - 7,281 (52.0%)
     - `Release 1.0.1 run <rxp_top_13_release_1_0_1.rst>`_
   * - 47
     - top
     - GDS from a clean checkout of ``fd0ee96``; release 1.0.1 run
     - 26,533 (10,235)
     - +4.2 flow, +32.0 sign-off
     - 0 flow
     - +4.2 flow, +2.0 sign-off
     - 197 tiles
     - 0
     - 78,227 (65%)
     - `Release 1.0.1 run <rxp_top_13_release_1_0_1.rst>`_
   * - 21
     - slice
     - GDS from a clean checkout of ``5ad2120``; release 1.0.2 run
     - 22,614 (6,207)
     - +38.4 flow, +43.6 sign-off
     - 0
     - +12.1 flow, +11.4 sign-off
     - 0
     - 0
     - 7,248 (52%)
     - `Hold at the top's ports on sign-off's extraction <rxp_top_16_port_hold.rst>`_
   * - 51
     - top
     - GDS from a clean checkout of ``5ad2120``; release 1.0.2 run
     - 26,718 (10,286)
     - +7.0 flow, +32.1 sign-off
     - 0 flow
     - +4.7 flow, +1.9 sign-off
     - 308 tiles
     - 0
     - 78,284 (65%)
     - `Hold at the top's ports on sign-off's extraction <rxp_top_16_port_hold.rst>`_

Runs 2 and 3 repeat run 1 on later versions of the slice's RTL, with the
same flow and plan, as do slice run 8 and top runs 8, 11 and 15 on theirs. The
picture of slice run 5 is ``rxp_slice_placed.png``. The top's runs 1 and 2
place the slice's abstract from its run 5, runs 3 to 5 the placed slice of
the RTL of their day, and runs 6 to 15 the final abstract of the slice run
before them. Top runs 7, 10, 13 and 14 take the placements of runs 8, 9 and
12, and one of the current RTL, on to the clock tree, and their figures are those of the stage at which they
stopped. The overflow of a routed slice is the global placer's, followed by
that of global routing. In top runs 3 and 4 the flow's SDC left the top's
own registers timed at 5 ns, as *Top placement within the period* explains,
so their figures cover only the paths to and from ports, and run 5's WNS of
0 rests on that too. The picture of top run 15 is ``rxp_top_placed.png``.
Slice run 12 and top runs 16 to 20 form the first full pass. Top runs 19
and 20 give the WNS, TNS and hold of the flow's final check on the flow's constraints, in
which the input ports' hold is not repaired; sign-off's figures in every
mode stand in *First full pass of the top*. The routed pictures are
``rxp_slice_routed.png`` and ``rxp_top_routed.png``.
Slice runs 13 to 15 and top runs 21 to 31 close the layout on the new
outlines; top runs 22 to 31 carry the RTL with the held configuration
packets, and top run 21 ran on the 160 x 700 um top of run 20. Their rows
stand in *The top's clock tree*. Top run 31's flow figures are those of the
flow's own constraints, which time the scan ports at 1 GHz with the scan
enable free; sign-off's figures in every mode stand in the same record.
Slice runs 16 and 17 and top runs 33 to 42 close the remaining misses; their
rows stand in *Static IR drop of the slice on its 52% outline* and *Closing
the top*. Top runs 33 to 41 stopped at the GDS and were judged by sign-off's
slack and electrical checks only. The top's flow figures come from the flow's
own constraints, whose port budgets count from a register chosen for both
corners at once; the overflow of a routed top is that of global routing,
after which detailed routing ended with no violation in every run.
Top run 43 applied the port repair to the routed database of run 42, and
top run 44 built the same layout from a clean checkout; the two final DEFs
have one hash. Their flow figures are those of the flow's final check after
the repair. Top run 45 repeats run 44 on another machine, and top run 46
adds the port repair's session on the flow's own constraints, after which
the flow's final check passes. Slice run 18 and top run 47 are the layouts
of the release 1.0.1 run, built and judged by one ``make signoff`` from a
clean checkout; slice run 18 repeats slice run 16. Slice runs 19 and 20 and top
runs 48 to 50 are the first builds of release 1.0.2's RTL; their verdicts
stand in *Release 1.0.2 run*. Slice run 21 and top run 51 are the layouts
of the release 1.0.2 run; slice run 21 repeats slice run 20, and the top's
final DEF has the hash of the last port repair try of *Hold at the top's
ports on sign-off's extraction*.

*Mutant proofs of the top* builds no layout and has no row. It holds the
proofs and comparisons of the mutants that the top bench does not catch.

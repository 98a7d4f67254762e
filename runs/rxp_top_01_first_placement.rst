First placement of the top
==========================

These runs took the top's RTL through synthesis, with the slice as a black
box timed by the abstract of slice run 5, then through the floorplan and
scan insertion (``make top-gp``). They decided that the top's scan group
does not fit its chains.

Floorplan
---------

The plan of *Aspiring-RXP physical design* held: four slices at x = 13.07 um,
the first at y = 9.72 um and each 170.1 um above the last (an 8.1 um channel
above each), the ring-index macros at the east core edge beside the
outer halves of their slices, and the completion macro between slices 1 and
2. Every one of the 5,104 row pieces has a tap cell, the 7.5 um pieces
between the slices and the ring-index macros included, because the end caps
of each piece are tap cells. The floorplan check passed on outline,
utilization (73.3%), macros, keep-outs, pins and layers.

Scan
----

Run 1 stopped at the stitch::

  [INFO FLW-0913] scan swap: 7750 flops swapped, 71 excluded
  [ERROR FLW-0921] 7750 scan flops do not fit 16 chains of 400

The top's group has 16 chains of at most 400 flops, 6,400 in all, and the
top has 7,869 registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - host-write output registers (``g_slice[*].u_hw_stage``)
     - 2,380
   * - ring index (``g_slice[*].u_ring_index``)
     - 2,092
   * - payload input registers (``g_slice[*].u_pl_stage``)
     - 1,128
   * - prefetch scheduler
     - 687
   * - fill ports (``g_slice[*].u_fill_port``)
     - 600
   * - completion stage and its input register
     - 653
   * - report stages, drop counts, BIST control
     - 211
   * - TAP, clock control and reset synchronizer, not scanned
     - 118

The 7,750 scanned flops are 1,350 over the limit. The fix is not in the
layout: either the top keeps fewer registers, or its group gets more chains
than the 16 of the interface, or longer chains than the specification's 400.

Timing
------

To see the rest of the flow, run 2 repeated run 1 with chains of up to 500
flops, given on the command line. Global placement then finished, and the
floorplan check failed on the chain length, as it should. Its timing, at the
slow corner with ideal clocks and the slice's placement-stage abstract:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``g_slice[3].u_hw_stage.out_data`` to ``hw_addr[229]``
     - -228.2
     - host-write registers placed far from their pins; the 450 ps budget
       leaves 520 ps for clock to output and the wire
   * - ``scan_en`` to ``u_clock_control.group_enable[*]``
     - -151.1
     - the clock control decodes a change of ``scan_en`` in the cycle in
       which it arrives, behind a 500 ps input budget
   * - ``g_slice[3].u_ring_index.p1_count`` to ``scan_out[67]``
     - -150.7
     - chain ends far from the top group's scan pins in the middle of the
       west edge

TNS was -1,272 ps and the worst hold slack +3.4 ps. Synthesis also reported
the slice's ``pl_ready`` passing through the top's payload stage to the
``pl_ready`` port in the same cycle.

Not checked yet
---------------

Scan stitching of the top, the clock tree, routing, the M8 and M9 mesh
against the bumps, IR drop, and the top's early sign-off on a placed
database.

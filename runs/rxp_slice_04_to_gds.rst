The slice from the clock tree to its GDS
========================================

Run 7 took the current slice RTL (6,203 registers) from synthesis to the
GDS with ``make slice-final`` and wrote the abstract that the top places
(``make slice-abstract``). It decided how the SRAMs are clocked, where the
macros stand to the routing tracks, and how the router reaches the register
file's pins. Synthesis to GDS takes about three minutes on eight threads.

Results
-------

Setup and hold are the worst over the slow and fast corners, with the
sign-off derates and uncertainties and the committed SDC read with the tree
built.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers (um2, share of cells)
     - Other
   * - detailed placement, ideal clocks
     - +0.0 after repair
     - 0
     - +7.9
     - none
     - 57% of the core
   * - clock tree, after repair
     - +36.4
     - 0
     - +9.1
     - 901, 73.4 (1.8%)
     - latency 302 to 315 ps, skew 12 ps
   * - global routing, after repair
     - +29.3
     - 0
     - +10.0
     - 1,478, 123.5 (2.9%)
     - overflow 0 on every layer, M4 at 27% the fullest
   * - final, extracted
     - +34.2
     - 0
     - +9.1
     - 1,478, 123.5 (2.9%)
     - 0 router violations, 146,387 um of wire

The final slice holds 27,142 cells (4,192 um2), 7,339 um2 with the taps and
macros, 58.2% of the core. SLVT cells are 0.3% of the cells. The worst
setup path at the slow corner is the 64-bit next-address sum of the split
unit (``u_take_queue.head_desc[5]`` to ``u_split.next_addr[61]``, +34.2 ps),
and the worst hold, at the fast corner, runs from the payload inputs into
the ingress stage (+9.1 ps), the margin that the repair keeps.

Later runs
----------

Runs 8 to 11 repeated run 7 on the next RTL (6,207 registers). Run 9 also
gives the scan flops' enable a buffer of its own, on whose net repair builds
the enable's tree, which the top needed, as *Top placement within the
period* records. Run 10 builds the clock tree from the three largest buffers
alone (BUFx24, BUFx16f, BUFx12f), which takes 80 ps off the tree and, at the
top, off every slice's share of the tree there. Run 11 has the denser M5
straps of *Static IR drop of the slice*, and searches the SRAMs' taps over
the whole tree:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 7
     - Run 8
     - Run 9
     - Run 10
     - Run 11
   * - WNS after extraction (ps)
     - +34.2
     - +49.2
     - +79.6
     - +97.0
     - +65.5
   * - worst hold (ps)
     - +9.1
     - +10.9
     - +10.2
     - +10.3
     - +5.3
   * - hold buffers (um2, share of cells)
     - 1,478, 123.5 (2.9%)
     - 1,580, 125.9 (3.0%)
     - 1,695, 131.4 (3.1%)
     - 1,062, 91.7 (2.2%)
     - 1,050, 83.3 (2.0%)
   * - cells (um2)
     - 27,142 (4,192)
     - 26,867 (4,176)
     - 27,108 (4,198)
     - 26,304 (4,134)
     - 26,319 (4,130)
   * - SLVT share
     - 0.3%
     - 0.5%
     - 0.4%
     - 0.5%
     - 0.3%
   * - tree latency, skew (ps)
     - 302 to 315, 12
     - 309 to 315, 5
     - 321 to 325, 5
     - 234 to 248, 13
     - 227 to 245, 18
   * - SRAMs ahead of the registers' mean (ps)
     - 44 to 56
     - 36 to 48
     - 45 to 53
     - 35 to 53
     - 43 to 57
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The setup figures move with the placement: the worst path of runs 9 and 10
is the pending-report count of ``u_report`` (``members_status[93]`` to
``candidate_count[0]``), run 11's the cache state's match into
``u_take_queue.open_registered``, and run 7's the next-address sum. The
shallower tree of run 10 leaves fewer taps near each SRAM: searched within
80 um, two descriptor macros of the next build came only 14 and 17 ps
ahead, and run 11 takes taps from anywhere, at 0.02 ps/um for the distance.
Its worst hold, +5.3 ps at the fast corner, is on the payload inputs
(``pl_data[138]`` into ``u_ingress.s0_data[138]``), below the 10 ps that the
repair aims for. Run 11 fills 7,277 um2 with taps and macros, 57.7% of the
core, with 145,006 um of wire, and is the layout that the top's abstract and
sign-off read.

SRAM clocks
-----------

The tree builder, left to itself, puts the SRAMs' clock pins on a tree of
their own. Their clock pins now leave the clock before the tree and are hung
on a tap of the register tree afterwards, through a buffer beside each SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Ahead of the registers' mean (ps)
     - Buffer
   * - ``g_desc[0].u_desc_ram``
     - 49.9
     - BUFx6f
   * - ``g_desc[1].u_desc_ram``
     - 55.7
     - BUFx6f
   * - ``g_desc[2].u_desc_ram``
     - 43.7
     - BUFx6f
   * - ``g_desc[3].u_desc_ram``
     - 46.7
     - BUFx6f
   * - ``u_state_ram``
     - 48.8
     - BUFx12f

A first version chose the tap by an estimate alone and missed by up to
50 ps, because the buffer's own load moves the tap and SRAMs sharing a tap
move each other. The script now tries the best dozen taps and sizes within
80 um of each SRAM, measures each, shares a tap only where no own tap comes
within 10 ps, and makes a second pass. The five SRAMs then lie 44 to 56 ps
ahead, against the planned 50.

Pins off the tracks
-------------------

The first global route stopped::

  [ERROR DRT-0073] No access point for g_desc\[3\].u_desc_ram.u_macro/rd_out[0] (fakeram_256x64).
  488 pins have none ... 488 pins of blocks lie on no track of their layer

The SRAMs' pins are 0.012 um above a multiple of 0.048 um from the macro's
origin, as are the M4 tracks from the die's, so a macro's y must be a
multiple of 0.048 um. The plan had snapped the lower macros and the register
file to the row height (y = 76.14 and 127.17 um). They now stand at 76.32
and 127.296 um, and the upper ones at 118.896 um.

Register file pins
------------------

The first detailed route closed at 322 violations, all on the west edge of
the register file (x = 36.29 um, y = 125 to 160 um):

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Count
   * - metal spacing
     - M4
     - 174
   * - short
     - M4, M5, M6
     - 83
   * - end-of-line keep-out
     - M4, M5, M6
     - 59
   * - cut spacing and short
     - V5
     - 6

Its pins stand every 0.144 um, every third track, against every sixth on
the 256x64 macros. The router reached each pin with a via to M5 on the pin
itself, whose M4 enclosure came within the spacing of the macro's supply
bars and of the neighbouring pin. Spreading off the tracks and keeping vias
inside the pins left 333 and 322. An M5 blockage from 0.5 um outside the pin
edge to 0.1 um inside it left 0, so the plan now puts one beside every SRAM
whose pins are closer than six tracks.

Abstract
--------

``rxp_slice.lef`` and ``rxp_slice_slow.lib``, ``_typ.lib`` and ``_fast.lib``
are written from the final database and its SPEF, one corner a session. The
views of run 11 differ as they should (clock to ``hw_valid`` at the smallest
load: 373, 271 and 214 ps) and carry the clock tree (``min_clock_tree_path``
136 ps and ``max_clock_tree_path`` 239 ps at the slow corner). The slice's
minimum period at the slow corner is 935 ps.

Checks
------

The check of the clocked stages was run once on a bad input: the final
slice with a hold-buffer limit of 1% stopped with::

  FAULT: hold buffers take 2.9% of the cell area, over 1%
  [ERROR FLW-0931] 1 faults in 6_final

Sign-off's timing checks on the final DEF, with its own extraction, one
mode and corner a session (``signoff run signoff/rxp_slice.toml --only
slack,electrical,clocks``, 11 minutes) agree with the flow's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - 54 of 54 passed
     - setup +40.3 ps, hold +7.9 ps
   * - electrical
     - 19 of 19 passed
     -
   * - clocks
     - 15 of 15 passed
     -

Not checked yet
---------------

IR drop, KLayout's DRC and LVS, power and the rest of sign-off have not
been run on this layout by the flow.

Aspiring-RXP physical design
============================

The slice is hardened once and placed four times in the top. Both levels are
laid out in ASAP7 with OpenROAD-flow-scripts, the slice on M1 to M6 and the
top on M1 to M7, with M8 and M9 kept for the top's power mesh. The layout
scripts, settings and hooks are in ``flow/``, the constraints in
``constraints/``, and the tools that run each step are listed in
``tools/README.rst``. Figures marked as estimates rest on the macros'
typical-only views or on an abstract of the slice.

Slice floorplan
---------------

The slice is 81 x 162 um, with the core 1.08 um (20 sites and 4 rows) inside
the die on every side. The five macros sit in the north half. The four
256x64 descriptor macros stand in two columns against the west and east core
edges, with their pin edges facing a central channel: the west column is
mirrored (MY), the east column is not (R0). The 128x64 register file of the
cache state stands at the top of that channel, pins west. The payload enters
on the west edge, runs east through the delay line and the rotator in the
south half, and leaves as host writes on the east edge, so no macro lies
across it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - 256x64, west column
     - MY
     - (1.08, 118.80) and (1.08, 76.14)
   * - 256x64, east column
     - R0
     - (63.18, 118.80) and (63.18, 76.14)
   * - 128x64
     - R0
     - (36.29, 127.17)

The outline follows from the areas. The plan estimated 3,700 um2 of cells
and the macros take 3,090 um2, so at 52% the slice needs
(3,700 + 3,090) / 0.52 = 13,060 um2, which is 81 x 162 um at twice as tall
as wide. That is exactly 1,500 sites by 600 rows. The core is 78.84 x 159.84
= 12,602 um2, and the slice is held between 45% and 60% of it (cells, taps
and macros over the core). The figures of the first synthesis are in the
runs table.

- The central channel is 45.4 um wide between the macros' pin edges. The
  cache-state and descriptor logic sits there, next to every macro pin.
- Macros are flush with the core edges and stacked 0.54 um apart, so no
  short rows are left beside them, where the tap cells would be missing.
- Rows stop 2 um short of every macro. That keep-out leaves room for the
  macro's pin escapes on M4 and for the macro grid's vias.
- The south half, 75 um tall below the macros, holds the 256-bit delay
  line, the rotator and merge and the east port register.

Slice pins
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Stretch (um from the south or west corner)
     - Layers
   * - west
     - ``pl_*``
     - 284
     - 4 to 74
     - M4, M6
   * - east
     - ``hw_*``
     - 596
     - 4 to 74
     - M4, M6
   * - north
     - ``clk``, ``rst_n``, ``fl_*``, ``qr_*``, ``bist_*``, ``st_*``,
       ``scan_*``, ``test_mode``
     - 156
     - 20 to 61
     - M5

The payload and host-write pins use the south stretch of their edges, beside
the logic that they feed. At two tracks apart the 70 um stretch holds 729
pins on M4 and 547 on M6, so the east edge, the fullest, is 47% used. The
north pins lie over the central channel, where the fill and report buses of
the channel above the slice come down. Supply pins are the M6 straps.

Top floorplan
-------------

The top is about 140 x 700 um. From west to east it holds a strip of payload
input registers, the stack of the four slices and a column of top logic.
The slices stand in one orientation (R0), south to north from ``u_slice0``,
each with a plain channel of 8 um above it, so the stack is
4 x (162 + 8) = 680 um. The channels hold no cells and carry the fill and
report buses east to one register stage beside each slice. Each slice's
ring-index macro (33.25 x 84 um) and host-write output registers stand in
the column beside that slice. The completion macro, the prefetch scheduler,
configuration, TAP, clock control and reset sit in the middle of the column,
between slices 1 and 2, next to the ``dr_``, ``cp_``, TAP, ``clk`` and
``rst_n`` pins on the east edge.

The top's floorplan is brought up on the slice's abstract once the slice is
placed; its scripts follow the slice's.

Clocking
--------

``clk`` enters the slice on the north edge. The tree is built by the flow's
clock-tree step on M4 to M6 after placement; until then every timing figure
is taken with ideal clocks.

- The macros need 50 ps of hold at every corner on about 3,100 inputs in the
  block. We clock each macro about 50 ps ahead of the registers around it
  instead of padding those inputs. The macros' clock pins are taken off
  ``clk`` before the tree is built, so that the tree builder does not put them
  on a tree of their own, and are joined afterwards to a tap of the register
  tree whose arrival is about 50 ps below the mean of the register sinks.
  Reads gain that time, and writes, which start at a register, have slack
  for it.
- The functional clock gates (``rxp_clock_gate``) are sinks of the tree like
  registers. In capture and shift mode their test input is held by the
  constraints' case analysis in sign-off only.
- In shift mode the top's clock control gives each group one ``clk`` pulse
  in five, 1 ns apart, so the slice's ``clk`` port is timed at 5.0 ns there.

Scan
----

Every flop of the slice is a scan flop. The flow has no scan insertion for
ASAP7, so two hooks do it:

- After the floorplan, ``flow/scan_swap.tcl`` swaps each ``DFFHQN`` and
  ``DFFLQN`` for ``SDFH`` and ``SDFL`` of the same drive and threshold, with
  ``SE`` on ``scan_en``. Both have the same QN function on the D path. A flop
  without a scan twin, such as one with an asynchronous reset, stops the flow
  unless ``SCAN_EXCLUDE`` names it.
- After the first global placement, ``flow/scan_stitch.tcl`` cuts the die
  into 16 strips of equal flop count, west to east, and runs chain k down
  the west half of strip k and back up its east half, from ``scan_in[k]`` to
  ``scan_out[k]``. Both ends lie near the north edge. The tie cells that held
  ``scan_out`` low in the RTL are removed.

The slice has about 3,700 flops (first synthesis), so each chain holds about
230, under the 400 that the specification allows. ``SDFH`` has only QN, so
each link inverts and the tester counts the inversions. The top's TAP, clock
control and the first stages of its synchronizers are left out of the chains
by ``SCAN_EXCLUDE``. ``scan_en`` and ``test_mode`` get their buffer trees from
the flow's repair after placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS straps
     - 0.12
     - 5.4
   * - M6
     - VDD and VSS straps, the slice's supply pins
     - 0.288
     - 5.4
   * - M4 to M5
     - macro grid: the macros' M4 supply bars joined to the M5 straps
     -
     -

The slice's share of the static drop is 0.3% of 0.7 V, 2.1 mV, from its M6
pins down. The top's M7 straps feed every M6 pin, so we take the slice as fed
at every M5-M6 crossing. At about 20 mW per slice (7.8 mW of macros and the
logic's share of the 115 mW estimate) the cell rows draw about 1.8 uA/um2:

- Rails: each VDD rail serves 0.27 um of height, 0.49 uA per um of length, and
  runs at most 2.7 um to a strap. M1 and M2 in parallel have about
  28 ohm/um, so the rail drops 0.49 uA x 28 ohm/um x 2.7 um x 2.7 um / 2
  = 0.05 mV.
- Via stack from M2 to M5: each stack collects 5.4 um of rail, 2.6 uA,
  through about 46 ohm, 0.12 mV.
- M5 straps between M6 crossings: 52 uA per crossing over 5.4 um of about
  3.9 ohm/um, 0.14 mV.

That is about 0.3 mV, well under 2.1 mV, so the straps could be sparser. We
keep the stock pitch because the M6 straps are also the pins that the top
joins, and a denser set of pins makes that joint shorter.

Port budgets
------------

At the top, the requirements set the external delays: ``pl_*`` inputs
400 ps, ``hw_*`` outputs 450 ps, ``dr_*`` and ``cp_*`` 500 ps. Every top port
is timed to a top register.

The slice's budgets follow from where the top's registers stand. The delays
are counted from the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Top side
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``pl_*``, ``hw_ready``, ``pl_ready``, ``hw_*``
     - the top's port registers next to the west and east edges, within
       about 30 um
     - 300, 20
     - 300, 0
   * - ``fl_*``, ``qr_*``, ``bist_*``, ``st_*``, ``rst_n``, ``test_mode``,
       ``scan_*``
     - the register stage beside the slice in the east column, about 80 um
       along the channel above it
     - 450, 20
     - 450, 0

- West and east: the top's register has about 60 ps of clock to output at
  the slow corner, its port buffer and 30 um of M4 or M6 about 50 ps, and
  the two clock trees may differ by 50 ps at the slice's boundary. With a
  margin that makes 300 ps, which leaves the slice 670 ps behind its pin for
  a path that ends at its port register.
- North: 80 um of repeated wire adds about 100 ps, so these ports get 450 ps
  and leave the slice 520 ps.
- The minimum input delay of 20 ps is the top register's fastest clock to
  output at the fast corner, so the slice does not pad its port registers
  for hold that the top's register already gives.
- Inputs are driven by a ``BUFx2`` or stronger, the least that the top's
  repair leaves at a slice pin. Outputs load 6 fF on the west and east edges
  (a register's input and 30 um of wire) and 15 fF on the north edge (80 um
  of wire).

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/rxp_slice.sdc``
     - the flow's file: ``test_mode`` and ``scan_en`` free, so that repair
       sees every mode at once
   * - ``constraints/rxp_slice_func.sdc``
     - functional mode, both scan controls at 0
   * - ``constraints/rxp_slice_capture.sdc``
     - capture mode, ``test_mode`` at 1 and ``scan_en`` free
   * - ``constraints/rxp_slice_shift.sdc``
     - shift mode, both at 1, ``clk`` at 5.0 ns

Each mode file sets the mode and reads the flow's file. All are in ps and
fF. ``clk`` has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the typical-only macros by 10%.

The one exception is on ``scan_en``. The clock control holds every group off
for 8 cycles after ``scan_en`` changes, so ``scan_en`` has a setup multicycle
of 8, and its hold check stays at the launching edge. The assertions
``a_scan_en_hold_off_rise`` and ``a_scan_en_hold_off_fall`` in
``rxp_clock_control`` cover the hold-off.

Flow and checks
---------------

``make slice-gp`` synthesizes the slice, builds the floorplan, swaps and
stitches the scan flops and places the slice globally. It then stops on any
of these:

- a pattern in the committed SDC that matches nothing,
- a port without a delay, an unclocked register or an unconstrained
  endpoint (``check_setup``),
- a macro that is not fixed, lies outside the core or overlaps another,
- a supply pin that is not on its net, or a grid that is not connected,
- a floorplan that differs from the plan in ``flow/floorplan.py``: outline,
  utilization, macro slots and orientations, keep-outs, pin edges and
  layers, routing layers, and scan chains (``scripts/check_floorplan.py``).

``make slice-equiv`` proves the netlist of that placement equal to the RTL
with ``scan_en`` held at 0. ``make slice-place`` goes on through detailed
placement, reports the placed timing at the slow corner and draws the
picture.

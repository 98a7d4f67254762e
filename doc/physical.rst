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
= 12,602 um2. The first synthesis gave 3,456 um2 of cells, 51.9% of the core
with the macros, so the outline stands.

Scan flops, port buffers, repair and 1,953 tap cells then bring the placed
slice to 56 to 58% of the core. The floorplan check holds the placed slice
between 45% and 60% (cells, taps and macros over the core), which leaves the
clock tree and hold repair about 4 points. The slice cannot grow taller,
because four of them and their channels must fit the 700 um top, so any
growth has to go into width.

- The central channel is 45.4 um wide between the macros' pin edges. The
  cache-state and descriptor logic sits there, next to every macro pin.
- Macros are flush with the core edges and stacked 0.54 um apart, so no
  slivers of rows are left between them and the die's edge.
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
     - 283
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
     - 157
     - 20 to 61
     - M5

The payload and host-write pins use the south stretch of their edges, beside
the logic that they feed. At two tracks apart the 70 um stretch holds 729
pins on M4 and 547 on M6, so the east edge, the fullest, is 47% used. The
north pins lie over the central channel, where the fill and report buses of
the channel above the slice come down, and M5 holds 427 of them there. Supply
pins are the M6 straps.

Top floorplan
-------------

The top is 140 x 700 um. From west to east it holds a strip of payload
input registers, the stack of the four slices and a column of top logic.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - Lower left (um)
   * - ``u_slice0`` to ``u_slice3``
     - R0
     - (13.07, 9.72), (13.07, 179.82), (13.07, 349.92), (13.07, 520.02)
   * - ring-index macros of slices 0 to 3
     - R0
     - (105.62, 9.72), (105.62, 179.82), (105.62, 427.68), (105.62, 597.78)
   * - completion macro
     - R0
     - (105.62, 326.43)

- The slices stand south to north from ``u_slice0``, 170.1 um apart (630
  rows), so each has a plain channel of 8.1 um above it and the stack is
  680.4 um. Rows stop 4 um above and below every macro, and a placement
  blockage covers each channel, so the channels hold no cells. They carry
  the fill and report buses east to one register stage beside each slice.
- The west strip is 10 um of rows for the payload input registers, 2 um
  clear of the slices.
- The column of top logic holds 7.5 um of rows beside each slice and the
  ring-index macros (33.25 x 84 um) at the east core edge, pin edges west.
  Each ring-index macro stands beside the half of its slice that is further
  from the middle of the top, so the middle of the column, between slices 1
  and 2, is left to the completion macro, the prefetch scheduler,
  configuration, TAP, clock control and reset.
- Every row piece, the 7.5 um ones included, ends in tap cells, so no row is
  untapped.

Pins of the top:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch (um from the south corner)
   * - west
     - each slice's ``pl_*`` bits, then its ``scan_in`` and ``scan_out`` bits
     - slice's y + 4 to + 74, then + 78 to + 98
   * - west
     - the top group's ``scan_in[79:64]`` and ``scan_out[79:64]``
     - 281.8 to 349.9
   * - east
     - each slice's ``hw_*`` bits
     - slice's y + 4 to + 74
   * - east
     - ``clk``, ``rst_n``, ``dr_*``, ``cp_*``, TAP, ``st_drop_count``,
       ``shift_phase``, ``scan_en``, ``test_mode``
     - 281.8 to 349.9

Every pin is on M4 or M6. The payload and host-write bits of a slice stand
level with the slice's own pins, so the port registers of the strip and the
column lie on a straight run. ``scan_en`` and ``test_mode`` go to the clock
control, so their pins are on the east edge, not beside the scan groups.

The top's scan group does not fit yet: its chains hold at most
16 x 400 = 6,400 flops, and the top has 7,750 flops to scan (7,869
registers, less those of the TAP, clock control and reset synchronizer).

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
- The functional clock gates (``rxp_clock_gate``) stand in the tree with
  their registers behind them. In capture and shift mode their test input is
  held by the constraints' case analysis in sign-off only.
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

Sixteen chains of at most 400 flops hold 6,400 flops in each group. The
slice of run 5 had 6,207, 387 or 388 a chain, but the RTL has since grown to
6,769, and the top has 7,750 to scan. Neither fits until the RTL keeps fewer
registers or the specification allows longer or more chains; the stitch
stops the flow until then.

``SDFH`` has only QN, so each link inverts and the tester counts the
inversions. The top's chains are the fifth group of the scan ports
(``SCAN_PORT_OFFSET`` of 64). Its TAP, clock control, reset synchronizer and
the first stages of its synchronizers stay out of the chains through
``SCAN_EXCLUDE``. ``scan_en`` and ``test_mode`` get their buffer trees from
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

The top keeps the slice's grid for its own cells and adds three layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M7
     - VDD and VSS straps over the whole top, joined to the slices' M6 pins
       and to the top's M6 straps
     - 0.544
     - 5.4
   * - M8
     - horizontal mesh
     - 1.6
     - 10
   * - M9
     - vertical mesh under the bumps, the top's supply pins
     - 1.6
     - 10

The vias from M6 to M7 and from M8 to M9 are given a cut pitch of 0.078 and
0.114 um, because the stock via arrays there break the cut spacing rules.

The top's share is 2.1%, 14.7 mV at 0.7 V. The bumps stand on a 50 um grid
with VDD and VSS alternating, so each VDD bump feeds about 5,000 um2. At
115 mW over the 0.098 mm2 of the top, 1.67 A/mm2, that is 8.4 mA a bump. The
mesh of one net has a 1.6 um strap every 10 um on M8 and on M9. At 0.4 ohm a
square that is 0.25 ohm/um a strap, about 2.5 ohm a square for the mesh. We
take the current as spreading from the straps under a 16 um pad (radius
8 um) to the edge of the bump's area (radius 40 um):
8.4 mA x 2.5 ohm / 2 pi x (ln(40 / 8) - 0.5) = 3.7 mV, 0.5%. The M7 straps
and the vias down to the slices' pins come on top. The estimate leaves room
under 2.1%, but it is only a sheet model, and sign-off's drop analysis with
the bumps as sources is what decides it.

Port budgets
------------

At the top, the requirements set the external delays of the data ports, and
the others follow from their use. Every top port is timed to a top register.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Max delay (ps)
   * - ``pl_*`` in, ``pl_ready`` out
     - ``clk``
     - 400
   * - ``hw_*`` out, ``hw_ready`` in
     - ``clk``
     - 450
   * - ``dr_*``, ``cp_*``
     - ``clk``
     - 500
   * - ``st_drop_count``, ``shift_phase``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - ``clk``
     - 500
   * - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - 4,000
   * - ``rst_n``
     - none, bounded to 1,000 from the port
     -
   * - ``trst_n``
     - none, bounded to 20,000 from the port
     -

Minimum delays are 0. Status and test controls are static in operation, so
they get the widest of the data budgets. Scan data are referred to ``clk``
in every mode: in shift the tester moves them on the group's own edge, which
comes at least 1 ns after the ``clk`` edge. The board drives every input
through a ``BUFx4`` or stronger and loads every output with 10 fF (a register
and about 50 um of wire).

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

The top has the same four files, ``constraints/rxp_top.sdc`` and its three
modes. Each mode file sets the mode and reads the flow's file. All are in ps
and fF. Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% early and late, and the typical-only macros by 10%.

At the top, the flow's file and the shift mode add the five shift clocks
``shift_slice0`` to ``shift_slice3`` and ``shift_top`` on the outputs of the
clock control's gates. Each is ``clk`` edges 2g+1, 2g+2 and 2g+11 of group g,
a 5 ns clock that rises g ns after group 0. In shift mode ``clk`` is stopped
at those gates, so each group sees only its own shift clock. ``tck`` is
20 ns. ``tck`` and ``clk`` meet only at the first stages of the BIST start
and status synchronizers, and each crossing is bounded by one period of the
capturing clock with ``set_max_delay -ignore_clock_latency``.

The slice has one exception, on ``scan_en``. The clock control holds every
group off for 8 cycles after ``scan_en`` changes, so ``scan_en`` has a setup
multicycle of 8, and its hold check stays at the launching edge. The
assertions ``a_scan_en_hold_off_rise`` and ``a_scan_en_hold_off_fall`` in
``rxp_clock_control`` cover the hold-off. At the top the same multicycle
applies, except into the clock control itself, which decodes a change of
``scan_en`` in the cycle in which it comes and so keeps one cycle. In the
flow's file alone, ``test_mode`` and ``scan_en`` have no paths to the shift
clocks, since the shift clocks run only while both are held at 1.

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
picture. ``make check-floorplan-cases`` shows the floorplan check failing on
the cases in ``tests/cases/check_floorplan``.

The top is placed on the slice's abstract: its LEF and one timing view for
each of the slow, typical and fast corners, each written in a session of its
own from the placed slice (``SLICE_ABSTRACT_SOURCE``, ``3_place`` for now).
``make top-gp`` runs the same steps and checks on the top.

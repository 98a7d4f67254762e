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

The slice is 85.806 x 169.56 um, with the core 1.08 um (20 sites and 4
rows) inside the die on every side. The five macros sit in the north half.
The four 256x64 descriptor macros stand in two columns against the west and
east core edges, with their pin edges facing a central channel: the west
column is mirrored (MY), the east column is not (R0). The 128x64 register
file of the cache state stands at the top of that channel, pins west. The
payload enters on the west edge, runs east through the delay line and the
rotator in the south half, and leaves as host writes on the east edge, so no
macro lies across it. The plan places every macro from the core's edges and
the macros' own sizes (``flow/floorplan.py``), so none of the coordinates
below is typed in.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - 256x64, west column
     - MY
     - (1.08, 126.48) and (1.08, 83.904)
   * - 256x64, east column
     - R0
     - (67.986, 126.48) and (67.986, 83.904)
   * - 128x64
     - R0
     - (38.718, 134.88)

The specification asks for 52% utilization, which we take on the routed
slice: cells, taps and macros over the core, with fill and decaps left out.
The first outline (81 x 162 um) was sized from the plan's estimate of 3,700
um2 of cells and came out at 57.7% once routed (slice run 12), because
scan, port buffers, repair and taps add to what synthesis gives. The
outline is now sized from that routed content:

- Slice run 12 holds 7,277 um2 of cells, taps and macros.
- At 52% that needs 7,277 / 0.52 = 13,994 um2 of core.
- At twice as tall as wide, on the site (0.054 um) and row (0.27 um) grid,
  that is 1,549 sites by 620 rows, a core of 83.646 x 167.4 um =
  14,002 um2.
- With the 1.08 um margin the die is 85.806 x 169.56 um = 14,549 um2,
  inside the specification's window of 14,200 to 15,500 um2.

The own check ``utilization-rxp_slice`` holds the routed slice between 51%
and 53%. The floorplan check holds the placed slice between 45% and 60%,
before the clock tree and hold repair.

- The central channel is 50.2 um wide between the macros' pin edges. The
  cache-state and descriptor logic sits there, next to every macro pin.
- Macros are flush with the core edges and stacked 0.55 um apart, so no
  slivers of rows are left between them and the die's edge. Their origins
  lie on the M4 track pitch (0.048 um) in y, so that their pins are on
  tracks.
- Rows stop 2 um short of every macro. That keep-out leaves room for the
  macro's pin escapes on M4 and for the macro grid's vias.
- The south half, 82.8 um tall below the macros, holds the 256-bit delay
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
     - 158
     - 19.8 to 66.0
     - M5

The payload and host-write pins use the south stretch of their edges, beside
the logic that they feed. At two tracks apart the 70 um stretch holds 729
pins on M4 and 547 on M6, so the east edge, the fullest, is 47% used. The
north pins lie over the central channel, where the fill and report buses of
the channel above the slice come down, and M5 holds 481 of them there. Supply
pins are the M6 straps.

Top floorplan
-------------

The top is 168 x 731 um = 122,808 um2, within the specification's 127,000
um2. From west to east it holds a strip of payload input registers, the
stack of the four slices and a column of top logic. The plan derives the
outline from the slice's abstract (``flow/floorplan.py``):

- The height is the stack: four slice pitches of 177.6 um (the slice's
  169.56 um and a plain channel of 8 um, rounded up to the 0.192 um grid of
  the slices' origins) and 10 um south and north of it, 731 um rounded up.
- The width is the core margins, the 10 um west strip, the slice's
  85.806 um, three 2 um keep-outs and a 64 um column, 168 um rounded up.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - Lower left (um)
   * - ``u_slice0`` to ``u_slice3``
     - R0
     - (13.056, 10.176), (13.056, 187.776), (13.056, 365.376),
       (13.056, 542.976)
   * - ring-index macros of slices 0 to 3
     - MY
     - (102.87, 95.712), (102.87, 273.312), (102.87, 450.912),
       (102.87, 628.512)
   * - completion macro
     - MY
     - (102.87, 365.376)

- Each slice has a plain channel of 8.04 um above it. Rows stop 2 um above
  and below every macro, so a channel holds about 4 um of rows, where the
  fill, report and scan wires that leave the slice's north edge get their
  buffers and first gates.
- The west strip is 10 um of rows for the payload input registers, 2 um
  clear of the slices.
- The column's macros (ring index 33.25 x 84 um, completion 33.25 x
  46.8 um) stand 4 um from the slices, mirrored so that their pins face
  east. East of them 30.8 um of rows run the whole height, 5.2 um more than
  in the 160 um outline, whose column beside the completion macro overflowed in global
  routing (top run 16). The whole east edge is left to pins.
- Each ring-index macro is level with the north half of its slice, beside
  the channel that brings the slice's reports and takes its fills. The south
  half of each slice is left to its host-write registers, which stand
  between the slice's east pins and their own pins on the top's east edge.
  The completion macro takes the column beside the south half of slice 2, in
  the middle of the top, next to the prefetch scheduler, configuration, TAP,
  clock control and reset.
- Each slice's fill port is held by a region of the plan in the channel
  above its slice, over the ``fl_*`` pins that its output gates drive, and
  in the column's rows at the same height, beside the ring index that loads
  it. Without the region the fill ports stood in the column, up to 100 um
  from those pins, and without the column's part the handshake with the
  ring index went there and back.
- Every row piece ends in tap cells, so no row is untapped.

The widths follow from the logic. At 140 um wide (an early outline) the
top's cells filled 74.7% of the core with the macros before the clock tree
and hold repair, and the host-write registers of slices 0 and 1 had to
stand on the far side of their ring-index macros. The 160 um outline gave
every host-write register room beside its pin, and the present one keeps
that column and widens its free rows.

The macros' origins are on the pitch of the tracks that their pins use, or
the router finds no access point on pins that lie between tracks: the SRAMs
on 0.048 um (M4) in y, and the slices on 0.048 um in x (M5) and 0.192 um in
y (M4 and M6).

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
     - the top group's ``scan_in`` and ``scan_out``, 8 of its 32 chains
       beside each channel (bits 64 to 71 beside the channel above
       ``u_slice0``, and so on)
     - slice's y + 169.56 to + 177.6
   * - east
     - each slice's ``hw_*`` bits
     - slice's y + 4 to + 74
   * - east
     - ``clk``, ``rst_n``, ``dr_*``, ``cp_*``, TAP, ``st_drop_count``,
       ``shift_phase``, ``scan_en``, ``test_mode``
     - 289.8 to 365.4

Every pin is on M4 or M6. The payload and host-write bits of a slice stand
level with the slice's own pins, so the port registers of the strip and the
column lie on a straight run. ``scan_en`` and ``test_mode`` go to the clock
control, so their pins are on the east edge, not beside the scan groups.

Routing near dense pins
-----------------------

The register file of the slice and the ring-index macros have a pin every
three M4 tracks, and the completion macro one on every track. On such pins
the router reached the pin with a via to M5 and broke the spacing rules
against the neighbouring pin and the macro's own M4 supply bars (322
violations in the slice). An M5 routing blockage along each such pin edge,
from 0.1 um inside the macro to 0.5 um outside it (1.5 um for pins on every
track), makes the router leave each pin on M4 first. The plan places these
blockages with the macros.

Clocking
--------

``clk`` enters the slice on the north edge. The tree is built by the flow's
clock-tree step after detailed placement, from the three largest buffers
(BUFx24, BUFx16f, BUFx12f), with the clock wires estimated as M5 and a skew
limit of 30 ps. With the smaller buffers as well it came 80 ps later. Until
then every timing figure is taken with ideal clocks.

- The SRAMs need 50 ps of hold at every corner on about 3,100 inputs in the
  slice. We clock each SRAM about 50 ps ahead of the registers around it
  instead of padding those inputs. Their clock pins are taken off the clock
  before the tree is built (``flow/cts_prepare.tcl``), so that the tree
  builder does not put them on a tree of their own. Afterwards
  (``flow/cts_repair.tcl``) each SRAM gets a buffer beside its clock pins,
  fed from the net of the register tree whose arrival puts the SRAM 50 ps
  ahead of the registers' mean at the slow corner. The tap and the buffer's size are chosen by an estimate and then
  measured, since the buffer's load moves the tap. Reads gain that time, and
  writes, which start at a register, have slack for it. Taps more than
  150 um from the buffer are left out while a nearer one exists
  (``SRAM_CLOCK_TAP_REACH``): a tap 345 um away broke the slew limit after
  routing (top run 31). An SRAM still more than 10 ps early then gets a
  chain of buffers in front of its own (``flow/clock_chain.tcl``).
- A buffer that switches an SRAM's clock pins draws the most current of its
  row, so it stands on the nearest vertical supply strap of its row, at most
  one strap pitch further from the SRAM (``SRAM_CLOCK_STRAP_REACH``): 1.9 um
  of M1 rail between the register file's buffer and its strap held the
  slice's worst drop (slice run 15).
- At the top, the SRAMs are behind the clock control's gate of the top
  group, so their taps are searched below that gate only.
- The functional clock gates (``rxp_clock_gate``) stand in the tree with
  their registers behind them. In capture and shift mode their test input is
  held by the constraints' case analysis in sign-off only.
- In shift mode the top's clock control gives each group one ``clk`` pulse
  in five, 1 ns apart, so the slice's ``clk`` port is timed at 5.0 ns there.
- The slice's insertion delay, the mean arrival at its registers from its
  clock pin at the slow corner, is written with its abstract
  (``rxp_slice_clock_insertion.txt``, 253.8 ps for slice run 16).

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built by the same step, and then balanced by
``flow/clock_balance.tcl``, which finds every object by query:

- Each slice's clock pin is put at the top registers' mean, less the
  slice's insertion delay, plus 40 ps (``BLOCK_CLOCK_LATE``). A pin that
  comes late moves to an earlier net of its own gate's tree, and if that is
  not enough its gate moves to an earlier net of the clock port's tree. An
  early pin gets a chain of buffers. The 40 ps take hold delay cells off the
  2,400 host-write bits from the slices into the top's host-write stages;
  the paths into the slices keep over 40 ps of hold margin at the fast
  corner, and the slices' ``pl_ready`` over 60 ps of setup slack at
  sign-off.
- A driver of the tree whose loads see more than 60 ps of slew at the slow
  corner takes the next larger buffer or clock gate.
- The SRAMs are tapped 50 ps ahead of the registers' mean, as in the slice.
- Hold repair may use the kit's delay cells, and is left out at global
  routing, where it put cells on thousands of endpoints that met. The
  routed layout is extracted and repaired once more (``flow/route_eco.tcl``):
  slew and load kept 10% inside their limits, 5 ps of setup margin and
  8 ps of hold margin, with delay given only to the ends that miss the
  margin (padding every end inside it took 4,393 to 4,859 delay cells for
  182 to 231 ends that missed, top runs 38 to 40). Slew and load are mended
  once more after the delay cells, and a second round mends them again on
  the routed wires, since the legaliser can set two delay cells apart. The
  router reroutes only the nets that changed.
- After routing and fill, the top is repaired once more in sign-off's own
  modes, one session a step (``flow/port_eco.tcl``, steps in
  ``PORT_ECO_rxp_top``):

  - In func and shift mode at SS, a gate on a failing path from a slice's
    pin to a port that stands more than 10 um off the line between the two
    is moved onto it, and setup is repaired to 5 ps. The stage moved
    ``pl_ready[0]``'s OR-AND gate 39 um in top run 42
    (``runs/rxp_top_09_port_repair.rst``).
  - In shift mode at FF the output ports are held to a hold budget 15 ps
    stricter than the mode's, and in func mode at FF hold is repaired to
    2 ps, for the scan inputs that feed a slice's scan pins straight
    through. Both time the router's own extraction.
  - Setup is repaired to 2 ps on the flow's own constraints at SS, which the
    final stage's check reads; it mends what the hold steps took from
    ``pl_ready[0]`` and the inputs.
  - The last two steps time the layout as sign-off reads it: OpenROAD
    extracts the database written as DEF, with the kit's cut resistances
    (``flow/extract_def.tcl``). The router's own extraction reads the top's
    clock nets about 6% lighter, and in top run 50 it read the input ends
    that missed hold at FF 11.7 ps better on average than sign-off, up to
    22.8 ps. Both steps load the slow corner beside the fast one and keep
    setup slack there: 70 ps for func hold, repaired to 4 ps, and 60 ps for
    shift hold, repaired to 2 ps with the port budgets counted as the own
    check ``flat-timing`` counts them. In shift mode that is from a
    clock-control register, which the tree clocks about 68 ps after the
    host-write registers at FF, so that check read 767 outputs short of hold
    in top run 50 where sign-off's own reading of output hold met. The
    setup kept covers the flow's 28 ps of extra input budget and its lighter
    extraction: ``cp_valid``'s path to ``u_prefetch.completed`` is both
    hold- and setup-critical, and with 60 ps kept the func step left it
    2.3 ps short in the flow's final check.
- In shift mode ``clk`` runs on only in the clock control, so sign-off
  counts the inputs' budgets from one of its registers (in top run 31 about
  17 ps ahead of the registers' mean at the fast corner). The flow's constraints hold the
  inputs from such a register too once the tree stands, and ask 28 ps more
  of every input's setup budget, since the flow's extraction and its
  two-corner session read the port paths up to 28 ps better than sign-off
  (``runs/rxp_top_07_closing.rst``).

The latency budget of the routed top (run 31), at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stretch
     - Top registers (ps)
     - Slice registers (ps)
   * - ``clk`` port to the clock control's gate
     - 219.5
     - 335.4 to 374.3
   * - the gate itself
     - 36.6
     - 37.7 to 43.1
   * - gate to the registers, or to the slice's clock pin
     - about 460, to a mean of 716
     - 93 to 114, to 490.8 to 505.2
   * - the slice's own tree
     -
     - 260.8, to about 752 to 766

The top's registers lie from 664 to 791 ps, 71 of 10,116 more than 50 ps
from their mean, and the largest slew at a register is 49.2 ps at the slow
corner. Under the 5% derates each 100 ps of latency costs about 5 ps of
hold on every path that shares none of it, which is every port and every
path between a slice and the top. That is why the top of run 31 carried
8,865 hold buffers, 9.7% of its cell area, most of them on the payload
inputs (1,126) and on the host-write bits from the slices (1,515).

On the closing top (run 42, ``make top-clock-map MAP_STAGE=6_final``, the
flow's extraction at the slow corner) the register rows' means lie from 667
to 726 ps, the slices' clock pins at 447 to 474 ps, so their registers at
about 700 to 728 ps, and the SRAMs at 593 to 655 ps. The top carries 6,358
hold buffers, 7.2% of its cell area: the routed repair gives delay only to
the ends that miss its margin (``runs/rxp_top_07_closing.rst``).

The tree is long for the stack's reach. A trunk of the largest buffers
60 um apart takes 47 ps a stage (top run 22), so the 340 um from the clock
control to the clock pin of ``u_slice3`` costs about 270 ps before the
slice's own 261 ps, and the top's registers are balanced to the slices.
Moving the slices' clock pins nearer the middle of the stack would shorten
it; we have not tried that. *The top's clock tree* in the run records has
the runs that led here.

Scan
----

Every flop of the slice is a scan flop. The flow has no scan insertion for
ASAP7, so two hooks do it:

- After the floorplan, ``flow/scan_swap.tcl`` swaps each ``DFFHQN`` and
  ``DFFLQN`` for ``SDFH`` and ``SDFL`` of the same drive and threshold, with
  ``SE`` on ``scan_en``. Both have the same QN function on the D path. A flop
  without a scan twin, such as one with an asynchronous reset, stops the flow
  unless ``SCAN_EXCLUDE`` names it.
- After the first global placement, ``flow/scan_stitch.tcl`` stitches the
  chains by location. The chains whose pins share a stretch of the plan form
  a pin group, anchored at the middle of that stretch. Each group takes a
  share of the flops in proportion to its chains, and the flops that lie much
  closer to one group than to any other choose first. Within a group the
  flops are cut by their bearing from the anchor into one wedge a chain. A
  chain runs out along one half of its wedge and back along the other,
  walked in 2 um bands of distance, so that the links stay short. The two
  flops nearest the anchor of each chain are kept for its ends, so that
  every chain starts and ends beside its pins however far its wedge
  reaches. The tie cells that held ``scan_out`` low in the RTL are removed.

The slice has one pin group of 16 chains on its north edge. The top's own
group has 32 chains (``scan_in[95:64]``), 8 beside each channel on the west
edge. Every chain holds at most 400 flops: 6,400 in the slice's group and
12,800 in the top's. The current slice has about 6,200 flops, 388 a chain,
and the top about 10,100, 316 a chain.

``SDFH`` has only QN, so each link inverts and the tester counts the
inversions. The top's chains follow the slices' 64 on the scan ports
(``SCAN_PORT_OFFSET`` of 64). Its TAP, clock control, reset synchronizer and
the first stages of its synchronizers stay out of the chains through
``SCAN_EXCLUDE``. The scan swap hangs the scan flops' enables on a net of
their own, driven by one buffer (``SCAN_ENABLE_BUFFER``), and the repair after
placement builds the enable's tree on that net. In the slice the buffer takes
the ``scan_en`` pin, and the macro gating (``test_mode & scan_en``) takes it
through a second buffer (``scan_en_input_buffer``), so the port meets no
gate. At the top it takes the clock control's sampled copy
(``SCAN_ENABLE_SOURCE``, the net of ``u_slice0/scan_en``), so the port reaches
only the clock control's sampling flop. ``test_mode`` gets its tree from the
same repair.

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
     - 2.7
   * - M5 over the register file
     - VDD and VSS straps of its own macro grid
     - 0.12
     - 1.08
   * - M6
     - VDD and VSS straps, the slice's supply pins
     - 0.288
     - 5.4
   * - M4 to M5
     - every macro's M4 supply bars joined to the M5 straps above them
     -
     -

The slice's share of the static drop is 0.3% of 0.7 V, 2.1 mV, from its M6
pins down. The top's M7 straps feed every M6 pin, so the drop analysis holds
every M6 pin at the supply, and only the path from an M5-M6 crossing down to a
cell or a macro pin counts. The average load is small. At about 20 mW per
slice the cell rows draw about 1.8 uA/um2, and a rail of M1 and M2 in parallel
(about 28 ohm/um) drops well under 0.1 mV between via stacks. Two kinds of
load are far above the average and set the pitch:

- The register file. The drop analysis takes its power from its Liberty view,
  5.5 mW (7.9 mA) at the peak-power workload rather than the 1.8 mW of the
  SRAM estimate, drawn from an 8.4 um wide macro. Its M4 bars are 0.096 um
  wide, about 5 ohm/um. Under M5 straps at 5.4 um only one strap of each net
  crossed it, and the whole current rose through six M5-M6 crossings of
  1.25 mA each, for 4.7 mV. Its own straps at 1.08 um give eight of each net
  and 48 crossings, and the macro then reads 1.1 mV.
- Clock buffers. A leaf or root buffer draws tens of times the average from
  one spot on a 0.018 um rail, and at a 5.4 um strap pitch the worst of them
  read 2.2 mV, most of it in the rail. A 2.7 um pitch halves the rail to the
  nearest via stack, and the worst buffer reads 1.6 mV.

The memories keep the core's M5 straps, six of each net over each 16.7 um
fakeram. Note that a macro grid with straps of its own cuts the core's straps
at its halo. Below the lower memories that cut fell 0.02 um above the top
rail of the last row, so its via stacks were dropped and that rail read
2.4 mV. The register file's halo ends 0.27 um from the nearest rail, and
its grid loses no via.

The M5 straps take about 11% of the M5 routing resource, which the slice can
spare (M5 is about 15% used).

The top keeps the slice's grid for its own cells, with its M5 straps still
at 5.4 um and no grid of the register file's kind, and adds three layers:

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
The VDD and VSS straps of a pair on M8 and M9 stand 1.0 um apart, because
wires over 1 um wide need that much along a run of 1.8 um or more. The top's
straps stop 1 um short of each slice (the slices' grid has a 1 um halo).
Without that gap the M6 straps of the payload strip ended 0.1 um from the
slice's west pins, under an M7 strap on the slice's edge, and the router
shorted 32 pin wires to VSS.

The top's share is 2.1%, 14.7 mV at 0.7 V. The bumps stand on a 50 um grid
with VDD and VSS alternating, so each VDD bump feeds about 5,000 um2. At
115 mW over the 0.112 mm2 of the top, 1.46 A/mm2, that is 7.3 mA a bump. The
mesh of one net has a 1.6 um strap every 10 um on M8 and on M9. At 0.4 ohm a
square that is 0.25 ohm/um a strap, about 2.5 ohm a square for the mesh. We
take the current as spreading from the straps under a 16 um pad (radius
8 um) to the edge of the bump's area (radius 40 um):
7.3 mA x 2.5 ohm / 2 pi x (ln(40 / 8) - 0.5) = 3.2 mV, 0.5%. The M7 straps
and the vias down to the slices' pins come on top. The estimate leaves room
under 2.1%, but it is only a sheet model, and sign-off's drop analysis with
the bumps as sources is what decides it.

The bumps of the 160 x 700 um top stand in 14 rows of 3, 50 um apart and
centred on the die, VDD where the row and column numbers add up to an even
number. ``scripts/bump_sources.py`` reads the top's DEF and gives, for each
bump, three feed points on each M9 strap of its net under its 16 um pad, as
the ``sources`` of sign-off's ``[power]`` table. It stops if a bump has no
strap of its net under it.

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
   * - ``pl_*``, ``hw_ready``, ``hw_*``
     - the top's port registers next to the west and east edges, within
       about 30 um
     - 300, 20
     - 300, 0
   * - ``pl_ready``
     - the top's own ``pl_ready`` port, through a gate and the top's port
       buffer, with no register between
     - none
     - 450, 0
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

At the top, the shift mode adds the five shift clocks ``shift_slice0`` to
``shift_slice3`` and ``shift_top`` on the outputs of the clock control's
gates. Each is ``clk`` edges 2g+1, 2g+2 and 2g+11 of group g, a 5 ns clock
that rises g ns after group 0, and ``clk`` is stopped at those gates, so
each group sees only its own shift clock. The flow's file leaves them out:
a clock defined on a gate's output stops ``clk`` there, which in an earlier
version left every register of the top timed at 5 ns in the flow. With
``clk`` alone the shift paths are timed at the shorter period, which covers
them. ``tck`` is 20 ns. ``tck`` and ``clk`` meet only at the first stages of
the BIST start and status synchronizers, and each crossing is bounded by one
period of the capturing clock with ``set_max_delay -ignore_clock_latency``.

The slice has one exception, on ``scan_en``. The clock control holds every
group off for 8 cycles after ``scan_en`` changes, so ``scan_en`` has a setup
multicycle of 8, and its hold check stays at the launching edge. The
assertions ``a_scan_en_hold_off_rise`` and ``a_scan_en_hold_off_fall`` in
``rxp_clock_control`` cover the hold-off. At the top the port goes only to
the clock control, which samples it at every edge and keeps one cycle. The
multicycle of 8 starts at the sampling flop, ``scan_en_sample``, whose copy
every scan flop takes as its enable, and the paths from that flop back into
the clock control, which starts the hold-off at the next edge, keep one
cycle. The top run 13 report had the port reach the slice 3 clock gate
within the cycle, 328.4 ps late, and sampling the port first removes that
path.

In the top's flow file alone, ``test_mode`` has a setup multicycle of 4. It
is constant in every mode that sign-off times, and is free there only so
that repair sees the logic of both values, but its paths run from the middle
of the east edge to the north pins of every slice, up to 420 um away.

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

Placement ends with a setup repair on the placement's wire estimate
(``flow/place_repair.tcl``), because the buffers that the design repair puts
on long nets cost the top's port paths more than their slack, and the stock
flow repairs only after the tree.

The later stages each have their own target, which builds everything before
it:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Parasitics of its check
   * - ``slice-cts``
     - clock tree, SRAM taps, setup and hold repair
     - placement estimate
   * - ``slice-grt``
     - global routing and its repair
     - global routes
   * - ``slice-route``
     - detailed routing and fill cells
     - extraction
   * - ``slice-final``
     - the final database, DEF, SPEF and GDS
     - the final SPEF, read for each corner

The tree step builds the tree only (``SKIP_CTS_REPAIR_TIMING``). Its hook
reads the level's SDC again with ``::clock_tree_built`` set, so that port
budgets count from the registers' mean clock arrival, hangs the SRAMs on
their taps, and repairs setup and then hold with a margin of 10 ps. The
flow's SDC leaves ``test_mode`` and ``scan_en`` free, so hold is repaired in
the functional and shift modes at once. The check of each of these stages
(``flow/check_clocked.tcl``) reads the committed SDC with the tree built and
stops on:

- a pattern in the committed SDC that matches nothing, or an illegal
  placement,
- setup or hold slack below 0 at either corner,
- hold buffers over ``HOLD_AREA_LIMIT`` (10%) of the cell area,
- at global routing, a congestion table without a zero overflow,
- from detailed routing on, a signal net of two or more pins without wires,
  or any violation in the router's report or, at the final stage, in a
  report of the port repair,
- at the final stage, a missing or empty DEF or GDS.

Once detailed routing has run, global routing's overflow is printed but not
judged. It counts edges over the capacity that the layer adjustments leave,
and the top's 197 such edges all have free tracks and route clean.

The GDS leaves the SRAMs' cells empty (``GDS_ALLOW_EMPTY``), because the kit
has no layout for them.

The slice's GDS has its via cells renamed with the prefix ``rxp_slice_``
(``flow/prefix_vias.py``, run by make after the slice's final stage). The
layout tools name a generated via by its layers, cuts and enclosure, and on
slice run 16 and top run 42 both levels defined ``VIA_VIA56_2_2_66_58``,
with M6 enclosures of 74 and 76 nm. The top's GDS merge joins cells by name,
so the slice inside the top's GDS carried both shapes and sign-off's LVS
found it not drawn as in its own GDS. The renaming moves no shape.

The top is placed on the slice's abstract: its LEF and one timing view for
each of the slow, typical and fast corners. Each is written in a session of
its own with one corner loaded, from an SDC without the driving cell on
``clk`` (``flow/write_abstract.tcl``), from the routed slice with its
extracted parasitics (``SLICE_ABSTRACT_SOURCE``, ``6_final``; ``make
slice-abstract``). The slice takes about three minutes from synthesis to its
GDS, so even the top's early check is made on the final abstract. ``make
top-gp`` and the later top targets run the same steps and checks on the top.

Functional ECO
--------------

A change of the top's RTL after release goes into the released routed top
as a functional ECO, so that the rest of the layout and its sign-off stand.
``make eco`` takes the patch ``eco/rtl.patch`` against the released RTL,
which ``make eco-sources`` applies to a copy in ``build/eco1``, and builds
the flow variant ``eco1`` (``ECO_NAME``) of the top from the released final
database. The slices are not touched. Each step
below reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Output in ``build/eco1`` or the variant's results
     - Script
   * - The RTL and the bench are copied and patched
     - ``rtl/``, ``tb/``
     - ``eco/eco.mk``
   * - The patched top is synthesized as the release was
     - ``synth/1_2_yosys.v``
     - ``tools/synth.tcl``
   * - Compare points whose fan-in changed, and the patch
     - ``cones/patch.tcl``, ``cones/summary.txt``
     - ``scripts/eco_cones.py``
   * - The patch on a copy of the released ``6_final.odb``, its placement,
       routes and repair
     - ``6_eco_patch.odb``
     - ``flow/eco_patch.tcl``
   * - The release's port repair, a last repair of both corners, the final
       stage
     - ``6_final.*``
     - ``flow/port_eco.tcl``, ``flow/eco_finish.tcl``, the stock flow
   * - The final stage's check, equivalence with the patched synthesis,
       and a summary against the release
     - ``checked_6_final``, ``equiv/``, ``summary.txt``
     - ``flow/check_clocked.tcl``, ``scripts/eco_compare.py``

Compare points
~~~~~~~~~~~~~~

The compare points are the data, enable and control pins of registers and
clock gates, the inputs of macros and slices, and the output ports. Each
point's fan-in cone, down to register outputs, macro and slice outputs,
input ports and constants, is built from both synthesis netlists into one
and-inverter graph, with the leaves named alike. A register goes by its
name without the kind of flop that synthesis appends (``$_DFF_P_``,
``$_SDFF_PP0_``), since that kind changes with the logic in front of it.
Equal graphs are equal functions. Synthesis of the whole top rebuilds logic
far from the change, so a SAT sweep (ABC's ``fraig``) then proves most of
the points whose graphs differ equal, and only the rest are changed.
Registers that are new, gone or of another kind are changed too.

A changed point takes a new cone. Where a net of that cone has a function
that the released database already carries, found by a second sweep against
every net of the released netlist, the database's net is read instead, or
its complement through a new inverter. Nets behind a register that goes are
never read. The rest is copied from the new netlist under the prefix
``eco1_``; new registers keep their synthesis names.

Patch session
~~~~~~~~~~~~~

The session removes the fill, takes out the registers that are gone (a scan
flop hands its scan input on to the next link, and a clock gate takes the
tree buffers under it along), creates the new cells, moves each changed
point onto its cone and sweeps the gates that drive nothing. It never
sweeps registers, clock gates, clock tree buffers, taps, macros, slices,
ties, cells on a port or cells under ``dont_touch``. Then:

- New cells start at the mean of the drivers of their inputs and the loads
  of their outputs. The global placer spreads them to a density of 0.5
  (``ECO_PLACE_DENSITY``), looking at routes, with one site of room counted
  on either side and every released cell locked. Without it a trial patch
  of 8,400 gates crowded the channels beside its cones at up to 497% of the
  routing capacity.
- New flops become scan flops as in the scan swap and go into the chain of
  the nearest scan flop whose chain holds fewer than 400, right after it,
  with that flop's scan enable.
- A new register takes the leaf of one of the eight sinks of its clock root
  (the clock port or a clock gate) nearest to it, within 10 um of the
  nearest, where that leaf has fewer than 40 sinks (``ECO_LEAF_SINKS``).
  The rest are cut into groups of up to 40 in 10 um bands, each group on a
  new leaf buffer at its middle. The buffer is of the kind of the leaves
  beside it and hangs on the parent of one of the four leaves nearest to
  it, the one whose parent has the fewest sinks. A new clock gate drives
  its own groups through ``BUFx12f`` buffers and stands in their middle.
- The new cells are repaired on the placement's estimate with every
  released cell under ``dont_touch``, and legalized with the released cells
  locked. Without the ``dont_touch`` the repair resized and buffered routed
  nets all over the top, and 24,122 nets were routed again.
- A patch of up to 3,000 new gates (``ECO_FULL_ROUTE``) is routed
  incrementally, after the wires of every net whose pins changed are taken
  up. A larger one is routed anew as a whole: incremental routes of the
  trial patch took over 25 minutes and left violations in the channels,
  where the whole top routes in under a minute.
- The routed patch is extracted and repaired as the routed repair of the
  flow does, with its margins (5 ps setup, 8 ps hold on the ends that miss),
  at both corners.
- The stage's constraints are written anew, because the port budgets count
  from registers by name and the release's may be gone.

The release's port repair then runs as in the release. Its sessions time
one corner each: a trial patch left them 2.8 ps short of hold at the fast
corner, and a hold repair at the fast corner alone cost 67 ps of setup at
the slow one. ``flow/eco_finish.tcl`` therefore times both corners on the
flow's constraints and repairs hold, then setup, then hold again, each to a
margin of 2 ps.

The equivalence check holds ``scan_en`` at 0 and the scan enable buffer's
input with it, as sign-off does, takes ``scan_out`` off both netlists, and
compares the slices and macros at their pins. The released final netlist
fails against the draft's synthesis, as it should.

Results
~~~~~~~

We ran the stage on the draft patch of the look map (28 new registers) and
on the want-bit map of release 1.1 (2,340 new registers, 224 gone). Both
pass the final stage's check and the equivalence check. Figures are against
the released final DEF; a cell counts as moved where its place changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Draft patch
     - Want-bit map
   * - Changed compare points
     -
     - 324
     - 2,444
   * - Logic cells
     - 44,581
     - 45,010
     - 56,989
   * - Cells added, removed, resized, moved
     -
     - 1,057, 628, 4, 2
     - 13,721, 1,313, 362, 52
   * - Nets rerouted
     -
     - 1,081
     - 24,549 (routed anew)
   * - Worst setup slack, slow and fast (ps)
     - 4.2, 192.9
     - 5.9, 197.5
     - 2.2, 195.0
   * - Worst hold slack, slow and fast (ps)
     - 11.6, 4.2
     - 11.5, 8.0
     - 5.2, 2.5
   * - Hold buffers, share of cell area
     - 6,358, 7.2%
     - 6,433, 7.2%
     - 8,473, 7.4%
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0

Every chain of the top's group still holds at most 400 flops: the
want-bit map filled 24 of the 32 to 400. On 8 threads the
want-bit map took 6.5 minutes: 21 s for synthesis, 53 s for the cones,
134 s for the patch session, 150 s for the port repair, the last repair and
the final stage, and 44 s for the check, the summary and the equivalence
check.

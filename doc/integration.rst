Aspiring-RXP integration notes
==============================

Aspiring-RXP is placed in the chip as one hard block, ``rxp_top``, with its
west edge toward the packet buffer and its east edge toward the host
interface. The top contains four hardened ``rxp_slice`` instances, which the
chip does not see. The ports and their protocol are specified in
*Aspiring-RXP interface*, and the layout is described in *Aspiring-RXP
physical design*. Release 1.0.2 is a new layout of both levels from the
mended RTL, signed off at both levels with every own check passing (slice
run 21, top run 51). Its ports, pin shapes and order, die
and core outlines, constraints, modes and port budgets are those of release
1.0.1; its netlists, slice abstract and timing views, SPEF and reports are
new. The open items are listed at the end of these notes.

Release 1.0.2
-------------

Release 1.0.2 mends four faults of release 1.0.1 at the ports. Software and
the host see these changes:

- The descriptor tag carries the request's count less one and the first
  slot's low bit beside the queue and generation (*Aspiring-RXP interface*,
  "Descriptor rings at the top"). The host still returns the tag unchanged.
  The completion stage takes the slots and the count from the tag and no
  longer reads ``cp_count``, so a completion whose count differs from its
  request's gives undefined fills for its queue but never stops the block.
- A generation never returns while one of its reads is outstanding, however
  often the queue is configured (*Aspiring-RXP interface*, "Generations").
  A ring packet or a disable moves the generation only after a read at it,
  and a queue that holds 15 generations with reads possibly out makes no
  request until a drain has seen every read of the block completed. During
  a drain no queue of the block makes a new request, so a host that keeps a
  read back stops every queue's requests until it returns it. The software
  rule of earlier releases, no 16 generation changes of a queue within a
  read's round trip, is gone.
- ``pl_ready`` and ``cp_ready`` fall as soon as ``rst_n`` falls, so no
  transfer is taken at the edge after its assertion.
- No macro is enabled while ``test_mode`` and the sampled scan enable are
  high, which the shift IR analysis assumes.

Release 1.1's ECO was built and judged on release 1.0.1's layout and is not
part of release 1.0.2 (next section).

Release 1.1
-----------

Release 1.1 changes the top's look map and the ring index's arbitration, so
that a look comes within a stated bound under any load (*Look latency
(release 1.1)*). It was built as a functional ECO on release 1.0.1's routed
top and judged there, where its clock tree missed the clock slew and port
skew limits (``signoff/pending``); it was never signed off. Its patches
(``eco/rtl.patch`` and ``eco/tb.patch``) now apply to release 1.0.2's
sources, but the ECO has not been run on release 1.0.2's layout, and
``make signoff`` and ``make handoff`` no longer take it. The README names
the commit at which the ECO ran.

Hand-off views
--------------

``make handoff`` takes the final stage of each level and gathers its views
in ``build/handoff/<level>/``, with one ``SHA256SUMS`` file over the whole
``build/handoff`` folder. The reports are copied from the last sign-off run
and the project's own checks, which must have run on the same layout, and a
missing report stops the target. A layout with open items is still handed
off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Levels
   * - ``6_final.gds``
     - layout, the top with its four slices merged in
     - both
   * - ``6_final.v``
     - final netlist without physical-only cells, for simulation and timing
     - both
   * - ``6_final_physical.v``
     - final netlist with every cell (fill, taps and decaps included) and
       the supply connections, for LVS
     - both
   * - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - extracted parasitics of each corner
     - both
   * - ``sdc/<level>_func.sdc``, ``sdc/<level>_capture.sdc``,
       ``sdc/<level>_shift.sdc``
     - constraints of each mode
     - both
   * - ``timing/<mode>_<corner>_<check>.rpt``
     - setup and hold reports of every mode at SS and FF
     - both
   * - ``timing/summary.tsv``
     - slack and clock figures of the sign-off run
     - both
   * - ``ir/functional_VDD.csv``, ``ir/functional_VSS.csv``,
       ``ir/shift_VDD.csv``, ``ir/shift_VSS.csv``
     - static IR drop of each workload and rail
     - both
   * - ``rxp_slice.lef``
     - abstract of the slice
     - slice
   * - ``rxp_slice_slow.lib``, ``rxp_slice_typ.lib``, ``rxp_slice_fast.lib``
     - timing views at SS, TT and FF, with the slice's clock tree as
       ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
     - slice

Note these points before the views are used:

- The kit has no layout for its SRAM macros, so their cells are empty in
  both GDS files. The chip's own memories must take their place at the
  merge.
- The top has no abstract. The chip times it from its netlist and SPEF,
  with the slice's LEF and Liberty views for the four slice instances.
- Each mode file reads the level's base constraints (``rxp_top.sdc`` or
  ``rxp_slice.sdc``) from beside it. The base file takes the reference of
  every port budget from the sign-off command's ``at_mean_arrival``, which
  picks the register nearest the mean clock arrival. Timing the block
  without that command needs the same reference pin, or the mean latency
  given as a clock latency.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Placed
   * - ``rxp_slice``
     - 85.806 x 169.56
     - 83.646 x 167.4
     - four times in the top, R0
   * - ``rxp_top``
     - 168 x 731
     - 165.84 x 728.84
     - once in the chip

At both levels the core is 1.08 um inside the die on every side. The slice
outline is derived from its routed content in *Aspiring-RXP physical
design*, section "Slice floorplan". The top's outline follows from the
slice's:

- Width. The core margins (2 x 1.08 um), the west strip of payload
  registers (10 um), the slice (85.806 um), three keep-outs of 2 um and the
  east column of top logic (64 um) add up to 167.966 um, which is rounded
  up to 168 um.
- Height. A slice pitch is the slice's height and an 8 um channel, rounded
  up to the 0.192 um grid of the slices' origins, which gives 177.6 um. Four
  pitches and 10 um south and north of the stack add up to 730.4 um, which
  is rounded up to 731 um.

The slots come from the plan in ``flow/floorplan.py``. ``python3
flow/floorplan.py rxp_slice --out DIR`` writes the slice's
``floorplan.tcl``, and the top's needs a slice LEF of the outline above,
given with ``--lef-dir``.

Slots in the top:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Orientation
     - Lower left (um)
   * - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - ``rxp_slice``
     - R0
     - (13.056, 10.176), (13.056, 187.776), (13.056, 365.376),
       (13.056, 542.976)
   * - ``g_slice[0]`` to ``g_slice[3]``, ``.u_ring_index.u_ring_ram.u_macro``
     - ``fakeram7_256x256``
     - MY
     - (102.87, 95.712), (102.87, 273.312), (102.87, 450.912),
       (102.87, 628.512)
   * - ``u_completion.u_buffer_ram.u_macro``
     - ``fakeram7_64x256``
     - MY
     - (102.87, 365.376)

The slices stand 177.6 um apart, so each has a channel of 8.04 um above it.
Each ring-index macro is level with the north part of its slice, and the
completion macro stands beside the south part of ``u_slice2``. Every SRAM of
the top has its pins facing east.

Slots in the slice:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Orientation
     - Lower left (um)
   * - ``g_desc[0].u_desc_ram.u_macro``, ``g_desc[2].u_desc_ram.u_macro``
     - ``fakeram_256x64``
     - MY
     - (1.08, 126.48), (1.08, 83.904)
   * - ``g_desc[1].u_desc_ram.u_macro``, ``g_desc[3].u_desc_ram.u_macro``
     - ``fakeram_256x64``
     - R0
     - (67.986, 126.48), (67.986, 83.904)
   * - ``u_state_ram.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - (38.718, 134.88)

Pins, supply and keep-outs
--------------------------

The pins are placed by the plan along the stretches below. Pins of the
slice, toward the top:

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
     - 19.8 to 65.986
     - M5

Pins of the top, toward the chip, where ``y`` is the lower left of slice
``s`` in the slot table:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Stretch (um from the south corner)
     - Layers
   * - west
     - slice ``s``'s bits of ``pl_*``
     - 283 a slice
     - y + 4 to y + 74
     - M4, M6
   * - west
     - ``scan_in`` and ``scan_out`` bits ``[16s +: 16]``
     - 32 a slice
     - y + 78 to y + 98
     - M4, M6
   * - west
     - ``scan_in`` and ``scan_out`` bits ``[64 + 8s +: 8]``, the top's own
       chains
     - 16 a channel
     - y + 169.56 to y + 177.6, the channel above the slice
     - M4, M6
   * - east
     - slice ``s``'s bits of ``hw_*``
     - 596 a slice
     - y + 4 to y + 74
     - M4, M6
   * - east
     - ``clk``, ``rst_n``, ``dr_*``, ``cp_*``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, ``st_drop_count``, ``shift_phase``,
       ``scan_en``, ``test_mode``
     - 439
     - 289.776 to 365.376
     - M4, M6

The top has 4,147 signal pins and none on its north and south edges. The
payload and host-write pins of a slice stand level with the slice's own
pins, so the packet buffer and the host interface should take each slice's
stream at that height.

Supply pins:

- The slice's supply pins are its M6 straps, 32 of VDD and 32 of VSS across
  the core, 0.288 um wide at a pitch of 5.4 um. The top's M7 straps
  (0.544 um at 5.4 um) cross them and join them through vias.
- The top's supply pins are its M9 straps, 1.6 um wide at a pitch of 10 um
  for each net, with VDD and VSS 1.0 um apart. An M8 mesh of the same width
  and pitch lies under them.
- Sign-off feeds the top from bumps on M9 at a pitch of 50 um with 16 um
  pads, VDD and VSS in a checkerboard. On the 168 x 731 um die that is 15
  rows of 4 bumps centred on the die, the first at (9, 15.5) um, and a bump
  is VDD where its row and column numbers add up to an even number. The
  feed points in the top's sign-off configuration, three on each M9 strap
  of the bump's net under its pad, were generated by
  ``scripts/bump_sources.py`` from the top's DEF with ``--width 168
  --height 731``. If the chip's bumps stand elsewhere, the feed points must
  be generated again and the drop analysed again.

Keep-outs and routing layers:

- At both levels the rows stop 2 um short of every macro, the slices
  included. In the top the payload strip stands 2 um clear of the slices
  and the column's macros 4 um east of them.
- The top's power grid stops 1 um short of each slice, which is the halo of
  the grid round the slices.
- The slice routes its signals on M2 to M6. The top routes its signals on
  M2 to M7 and uses M8 and M9 for its power mesh only. The block therefore
  obstructs every layer up to M9, and chip wires cannot cross it.

Clocking
--------

``clk`` enters the top in the middle of its east edge, and the block builds
every clock tree below that pin. The chip only delivers ``clk`` to the pin,
and it must keep it running through reset and in every test mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - insertion delay of the slice, from its ``clk`` pin to its registers'
       mean, SS
     - 253.4 ps
     - slice runs 20 and 21
   * - clock latency and skew of the top's registers at sign-off, SS
     - 612 ps and 179 ps
     - top run 51
   * - clock advance of each SRAM ahead of the registers around it, SS
     - 50 ps
     - flow setting ``SRAM_CLOCK_ADVANCE``

The flow writes the slice's insertion delay with its abstract, to
``build/rxp_slice/results/asap7/rxp_slice/base/rxp_slice_clock_insertion.txt``.
After the top's tree is built, ``flow/clock_balance.tcl`` hangs each slice's
``clk`` pin that much ahead of the mean arrival at the top's own registers,
less 40 ps (``BLOCK_CLOCK_LATE``), so the slices' registers are clocked 40 ps
after the top's at the slow corner. That spares the 2,400 host-write bits
from the slices most of their hold delay cells in the top's host-write
stages. A pin that is late by more than 12.5 ps first moves to an earlier
net of the tree, and an early pin gets a chain of delay buffers. The same
step makes larger every tree driver whose loads see more than 60 ps of
slew.

Each SRAM's clock pin is fed from the tree net that puts it 50 ps ahead of
the registers' mean at the slow corner. The macros need 50 ps of hold on
every input, and the advance gives it without hold buffers.

The port budgets below count from the mean arrival at the block's
registers. The chip's registers that face the block's ports should
therefore be clocked near that arrival, which was 612 ps after the ``clk``
pin at SS in top run 51.

``tck`` runs at up to 50 MHz and is asynchronous to ``clk``. In shift mode
``clk`` stays at 1.0 GHz at the pin, and the clock control passes one pulse
in five to each scan group:

.. list-table::
   :header-rows: 1

   * - Group
     - Shift clock
     - Rising edge (ns after group 0)
   * - 0 to 3, ``u_slice0`` to ``u_slice3``
     - ``shift_slice0`` to ``shift_slice3``
     - 0, 1, 2, 3
   * - 4, the top's own flops
     - ``shift_top``
     - 4

Every shift clock has a 5.0 ns period. ``shift_phase`` is high in the
``clk`` cycle whose closing edge clocks group 0. The tester changes
``scan_in`` and samples ``scan_out`` of group ``g`` relative to that edge
plus ``g`` cycles. A change of ``scan_en`` takes effect at the end of a round
of five cycles, and every group is then held off for 8 edges. The full rules
are in *Aspiring-RXP interface*, section "Scan and clock control".

Port budgets
------------

The external delays at the top are counted from the mean clock arrival at
the block's registers. Minimum delays are 0, and the same budgets hold in
the functional, capture and shift modes. Inputs are driven by a ``BUFx4`` or
stronger, and each output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Direction
     - Clock
     - Max delay outside (ps)
   * - ``pl_*``
     - in
     - ``clk``
     - 400
   * - ``pl_ready``
     - out
     - ``clk``
     - 400
   * - ``hw_*``
     - out
     - ``clk``
     - 450
   * - ``hw_ready``
     - in
     - ``clk``
     - 450
   * - ``dr_*``, ``cp_ready``
     - out
     - ``clk``
     - 500
   * - ``cp_*``, ``dr_ready``
     - in
     - ``clk``
     - 500
   * - ``st_drop_count``, ``shift_phase``, ``scan_out``
     - out
     - ``clk``
     - 500
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - ``clk``
     - 500
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 4,000
   * - ``tdo``
     - out
     - ``tck``
     - 4,000
   * - ``rst_n``
     - in
     - none
     - 1,000 from the port to the reset synchronizer, no hold check
   * - ``trst_n``
     - in
     - none
     - 20,000 from the port to the TAP, no hold check

The top's port registers stand next to their pins. ``pl_ready`` is the
exception among the data ports. It is the payload register's ready, which
passes on the slice's own ``pl_ready`` through a gate, so its path starts in
the slice. The slices' scan bits (``scan_in[63:0]`` and ``scan_out[63:0]``)
run straight to the slices' scan pins.

The slice's budgets are met inside the top and ask nothing of the chip. They
count from the mean clock arrival at the slice's registers:

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Output load (fF)
   * - ``pl_*`` and ``hw_ready`` in, ``hw_*`` out
     - 300, 20
     - 300, 0
     - 6
   * - ``pl_ready``
     -
     - 450, 0
     - 6
   * - ``fl_*``, ``qr_*``, ``bist_*``, ``st_*``, ``rst_n``, ``test_mode``,
       ``scan_*``
     - 450, 20
     - 450, 0
     - 15

The slice's inputs are driven by a ``BUFx2`` or stronger. ``scan_en`` has a
setup multicycle of 8 at both levels, from the port in the slice and from the
clock control's sampling flop at the top, because every group is held off
for 8 edges after a change.

Resets
------

The core and the TAP are reset apart. The order at power-up is:

1. Hold ``rst_n`` and ``trst_n`` low together, with ``clk`` running and
   ``test_mode`` low. The core registers reset on ``clk`` edges, because the
   kit's scan flops have no reset pin.
2. Release ``trst_n``. It clears only the TAP and its BIST control, so it
   can be released at any time after power-up.
3. Drop every descriptor read that is still outstanding. Generations restart
   at 0 after a core reset, so the block cannot tell a late completion from
   a new one.
4. Release ``rst_n``. The reset synchronizer lets the core out of reset two
   ``clk`` edges later.
5. Wait for the clearing sweep. Every ready and every valid output stays low
   until it ends.
6. Configure each queue (ring, then enable, then a doorbell), as
   *Aspiring-RXP interface* gives under "Configuration packets".

A later core reset leaves the TAP as it is, and ``trst_n`` alone stops a
running BIST but not the traffic. With ``test_mode`` high the synchronizer
holds the core out of reset, so a scan pattern cannot reset it.

Test access
-----------

The block has 96 scan chains in five groups, and a chain never leaves its
group. The tester drives ``test_mode``, ``scan_en`` and ``scan_in`` and
samples ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Group
     - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops a chain (limit 400)
     - Pins
   * - ``u_slice0`` to ``u_slice3``
     - ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``
     - 16 each
     - 387 or 388 (slice run 21)
     - west edge beside each slice
   * - top
     - ``[95:64]``
     - 32
     - 317 or 318 (top run 51)
     - west edge, 8 chains beside each channel

A chain of 400 flops takes 400 rounds of five cycles, 2.0 us. Each link of a
chain can invert, so patterns must be generated from the final netlist. The
TAP, the clock control's counter and enables, the reset synchronizer and the
first stage of each synchronizer are not scanned. The memories are covered
by BIST, not by scan, and they are idle in shift. The steps of a pattern
are given in *Aspiring-RXP interface*, section "Scan and clock control".

Memory BIST of all 25 macros is run through the TAP, with the instruction
codes of *Aspiring-RXP interface*, section "Test access port":

1. Stop the payload on every stream and let the host writes drain, but keep
   answering descriptor reads. BIST waits until no request is outstanding.
2. Load ``BIST_CONTROL`` and shift in a start bit of 1. BIST starts on its
   rising edge.
3. Load ``BIST_STATUS`` and poll it until ``done`` is set and ``busy`` is
   clear. The fail bits name the failing macros.
4. Load ``BIST_CONTROL`` and shift in 0. Clearing the bit during a run stops
   it.
5. Configure every queue again, because BIST ends with the clearing sweep.

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice
     - Whole block
     - Static IR drop, slice and top
     - Runs
   * - functional peak, the bench's peak window in functional mode
     - 32.0 mW
     - 170.5 mW
     - 0.253% and 1.216%
     - slice run 21, top run 51
   * - shift, half the flops toggling on each edge of their own shift clock
     - 8.73 mW
     - 61.0 mW
     - 0.088% and 0.732%
     - slice run 21, top run 51, own check ``ir-budget``

Power is taken at the typical corner. The whole block's figures include the
four slices. At 1.25 times the power the two levels' drops add up
as *Aspiring-RXP own sign-off checks* describes (own check ``ir-budget``).

Typical-only SRAM views
-----------------------

The kit gives its SRAM macros Liberty views at the typical corner only.
Sign-off uses them at every corner with a derate of 10%, twice that of the
cells, but no corner data stands behind it. The following therefore are
estimates:

- every timing figure on a path to or from a macro, at both levels and in
  the slice's Liberty views,
- the macros' power and with it the power and IR-drop figures above,
- the 50 ps clock advance of the SRAMs, which rests on the views' 50 ps
  hold.

Open items
----------

Known misses are listed in ``signoff/pending``, each with its figure and
run; release 1.0.2 has none at ``rxp_slice`` and ``rxp_top``. Release
1.0.1's views are signed off but carry the four faults that release 1.0.2
mends. The margins at the ports are thin: hold at FF is +1.9 ps on input
and output ends that the port repair brought to its margin. ``pl_ready[0]``
has the least output setup, +99.8 ps at SS as sign-off judges output ports
(top run 51), but about 18 ps where the constraints count the budget from one
register near the mean. The integrating chip should time those ports with
its own registers' clocking. The look latency under sustained load (design review
CR-8) has no bound in release 1.0.2; release 1.1's ECO, which bounds it, was
judged on release 1.0.1 only. The hold of configuration packets behind a
backlog of slice reports (CR-5.3) was measured once (735 cycles) and has no
bound. A host that keeps a descriptor read back can stop every queue's
requests once a queue holds 15 generations (*Aspiring-RXP interface*,
"Generations").

The block also gives no sign that a disable has reached its slice, so the
time after which a disabled queue's buffers can be reclaimed is not yet
specified. Nothing in these notes has been verified at the chip level.

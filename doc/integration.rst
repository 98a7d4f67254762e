Aspiring-RXP integration notes
==============================

Aspiring-RXP sits between the packet buffer, which feeds its west edge, and
the host interface, which takes its host writes on the east edge and serves
its descriptor reads. Chip integration places one ``rxp_top``. The four
``rxp_slice`` instances are hardened inside it and are not seen by the chip.
The ports are specified in *Aspiring-RXP interface*, and the sizes and
budgets in *Aspiring-RXP specification*. These notes cover what the chip and
its software must do around the block.

Only the constraints and a placed slice exist so far, and nothing in these
notes has been verified at the chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Status
   * - GDS
     - yes
     - yes, with the slices merged in
     - not built
   * - LEF
     - abstract used by the top
     - abstract for the chip
     - not built
   * - Liberty, slow and fast corner
     - used by the top
     - for the chip
     - not built
   * - netlist with scan and BIST
     - yes
     - yes
     - slice placed, top not built
   * - SPEF
     - yes
     - yes
     - not built
   * - SDC, one file per mode (functional, capture, shift)
     - yes
     - yes
     - written for both levels, not yet signed off

The views will be built by ``make`` from the repository and the installed
tools alone. Figures in the Liberty views that rest on the macros'
typical-only models are estimates, as the specification explains under
"Memories".

Placement in the chip
---------------------

- The top is 160 x 700 um, as the specification gives. It is
  placed with its west edge toward the packet buffer and its east edge
  toward the host interface.
- Payload pins are spread along the west edge and host-write pins along the
  east edge. The ``dr_``, ``cp_``, TAP, ``clk`` and ``rst_n`` pins are in
  the middle of the east edge, and each group's scan pins are on the west
  edge beside that group.
- The block routes its signals on M1 to M7 and its power mesh on M8 and M9,
  so chip signals cannot cross it.

Clocks and resets
-----------------

- ``clk`` is the 1.0 GHz core clock. The block builds its clock trees and
  scan group clocks from it, and the chip need only deliver it to the pin.
  It must also run during scan test and while ``rst_n`` is low.
- ``tck`` runs at up to 50 MHz and is asynchronous to ``clk``.
- ``rst_n`` is asserted asynchronously and released synchronously inside
  the block. The core registers reset on ``clk`` edges, and the core stays
  in reset for two edges after ``rst_n`` rises, so ``clk`` must run through
  the reset and its release. After release the block sweeps its memories,
  and the readys stay low until the sweep ends.
- Before it releases ``rst_n``, the host interface must drop all
  descriptor reads that were outstanding at the reset. Generations restart at
  0, so the block cannot tell a late completion from a new one.
- ``trst_n`` resets only the TAP and its BIST control. It should be
  asserted at power-up together with ``rst_n``, because a core reset leaves
  the TAP as it is.

Scan
----

The block has five scan groups (each slice and the top) of sixteen chains.
The tester drives ``test_mode``, ``scan_en`` and ``scan_in``, and samples
``scan_out``. The bit order of the scan ports and the group clock timing are
given in *Aspiring-RXP interface*, section "Scan and clock control".

A pattern runs as follows:

1. Hold ``test_mode`` high and keep ``clk`` running at 1.0 GHz.
2. Raise ``scan_en``. The clock control samples it at the next edge, which
   still clocks the groups in capture mode. All groups are then held off for
   the hold-off that the interface gives, and shift starts at the end of a
   round of five cycles.
3. Shift. Each group is clocked once per round. The tester changes
   ``scan_in`` and samples ``scan_out`` of group ``g`` relative to the edge
   that ``shift_phase`` marks, plus ``g`` cycles. A chain of 400 flops takes
   400 rounds, or 2.0 us.
4. Lower ``scan_en`` so that the edge of group 4, four cycles after the
   edge that ``shift_phase`` marks, samples it. Every group has then shifted
   equally often. After the round ends and the hold-off has passed, all
   groups capture on ``clk``.
5. Raise ``scan_en`` again to unload, as in step 2.

Macros are idle in shift and BIST is off. The shift-mode port timing is
part of the shift-mode SDC. Links of a chain can invert, as *Aspiring-RXP
physical design* notes under "Scan", so patterns must be generated from the
final netlist.

Memory BIST
-----------

BIST tests all 25 macros and is controlled through the TAP. The instruction
codes and register fields are in *Aspiring-RXP interface*, section "Test
access port".

1. Stop the payload on all streams and let the host writes drain. All queue
   state is lost, so the queues need not be disabled first.
2. Keep answering descriptor reads. The top waits until no request is
   outstanding before it starts, so BIST never starts while the host holds
   back a completion.
3. Load ``BIST_CONTROL`` and shift in a start bit of 1. BIST starts on the
   rising edge of this bit.
4. Load ``BIST_STATUS`` and poll it until ``done`` is set and ``busy`` is
   clear. Read ``pass`` and the fail bits, which name the failing macros.
5. Load ``BIST_CONTROL`` and shift in 0. Clearing the bit while BIST runs
   stops it, and a later start needs a new rising edge.
6. Configure the queues again, as below.

Supply
------

- Power comes from a bump array on M9 over the whole top at a 50 um pitch,
  with VDD and VSS bumps alternating. M8 and M9 carry power only.
- The block keeps its static IR drop, measured from the bumps, within the
  limit and the split between slice and top that the specification derives
  under "Sizes and margins". The drop in the package and the chip above the
  bumps is not part of that budget.
- The functional peak is estimated at about 115 mW. Shift-mode power has no
  estimate yet.

Port budgets
------------

The chip's logic must meet the external delays that the specification
tables under "Sizes and margins" for the ``pl_``, ``hw_``, ``dr_`` and
``cp_`` interfaces, at the sign-off corner. Each top port is timed to a
register inside the top, so the chip sees no combinational path through the
block. Scan ports are timed in shift mode against ``shift_phase``.

Software
--------

Configuration arrives as configuration packets on the completion stream. The
host interface passes them in order with the completions.

- A queue is configured in this order: ring (base, size and buffer size),
  then enable, then a doorbell with the producer index. A ring operation
  disables the queue, so it is always followed by an enable.
- Descriptors are posted in the ring before the doorbell that covers them.
- Completions return their request's tag and count unchanged, in any order.
- After a core reset or BIST all queues are disabled and their ring indices
  are zero, so software configures each queue again.
- Packets for a disabled queue, or for a queue whose ring was empty, are
  dropped and counted in ``st_drop_count``, and so are packets cut short.
  The chip should make these counts readable by software.

Open points
-----------

- The block gives no sign that a disable has reached its slice. A packet
  that took a buffer before that point is still written in full, so the
  time after which a disabled queue's buffers can be reclaimed is not yet
  specified.
- The slice and top views, the scan and BIST simulations on the final
  netlist and the IR-drop analysis have not been made.

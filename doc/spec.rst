Aspiring-RXP specification
==========================

Aspiring-RXP is the receive ring replenish and buffer placement engine of an
800G data-center NIC. It takes received packets from the packet buffer and
writes them into host receive buffers for 2,048 receive queues. Four
identical slices each own 512 queues and one 256-bit payload stream at one
beat per cycle, which is 256 Gb/s per slice and 1.02 Tb/s in all. The top
keeps the descriptor rings, fetches descriptors ahead of use, decodes
in-band configuration and fills the slices. The block is built in ASAP7 at
1.0 GHz from SystemVerilog RTL, with about 150,000 placed cells (the
requirements estimated 110,000) and 25 SRAM macros.

What is seen at the ports and in the configuration packets is specified in
*Aspiring-RXP interface*, and this note does not repeat it.

The RTL is frozen since the first full layout pass, at the commit that
takes the BIST status from registers only (``34a6cc5``). A change to it after
that needs a reason from a sign-off report, a review finding or a failing
test, which its commit gives.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Supply layers
   * - slice, hardened partition
     - ``rxp_slice``
     - ``u_slice0`` to ``u_slice3``
     - M1 to M6
     - up to M6, block pins on M6
   * - top
     - ``rxp_top``
     - one
     - M1 to M7
     - M8 and M9 for power only, bumps on M9

Each level is signed off on its own under its module name. The slice is
hardened once and placed four times. Sizes and encodings live in the package
``rxp_pkg``, and the top instantiates the slices without parameter
overrides.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``rxp_ingress``
     - west port register, buffer boundaries of the beat stream and the
       payload delay line
   * - take queue
     - ``rxp_take_queue``
     - the packet stream's buffer takes and their retries, in stream order,
       from the first beat to the split
   * - cache state
     - ``rxp_cache_state``
     - the fill port, arbitration of the state pipeline, the
       read-modify-write of the state rows with bypass, and the clearing
       sweep
   * - descriptor cache
     - ``rxp_desc_cache``
     - reads all slots of a queue and writes fills in S3, picks the taken
       slot in S4
   * - split
     - ``rxp_split``
     - places each beat in its buffers and marks buffer ends, cut packets
       and drops, with 64-bit address arithmetic
   * - rotator and line merge
     - ``rxp_rotator``
     - rotates byte lanes to the host address and merges beats into
       64-byte-aligned host writes
   * - report
     - ``rxp_report``
     - pending consumption count of each queue and the ``qr_`` reports
   * - slice control
     - ``rxp_slice_control``
     - operating mode of the slice (sweep, traffic, BIST with its drain and
       sweep)
   * - memory BIST
     - ``rxp_mbist``
     - one March C- engine for each of the slice's five macros

The pending counts are held in registers apart from the state macro, and
repeated takes on one queue add to the same count. A busy report path
therefore does not stall the payload.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ring index
     - ``rxp_ring_index``
     - ring base and size, producer, fetch and credit indices, next slot,
       generation, generations held and enable of each queue
   * - prefetch scheduler
     - ``rxp_prefetch``, ``rxp_look_map``
     - keeps the queues that want a look, holds a request queue per slice,
       issues at most one descriptor read per cycle, counts the reads out
       and keeps the read epoch and the drain
   * - completion stage
     - ``rxp_completion``
     - turns completions into per-slice fills and buffers them when a
       slice's fill port is busy
   * - fill port
     - ``rxp_fill_port``
     - fill register beside each slice, one fill, notice or configuration
       per transfer
   * - configuration
     - ``rxp_config``
     - decodes configuration packets from the completion stream
   * - clock control
     - ``rxp_clock_control``
     - one clock gate per scan group, the shift phase counter and the
       ``scan_en`` hold-off
   * - reset
     - ``rxp_reset_sync``
     - core reset synchronizer and its distribution to the slices
   * - TAP
     - ``rxp_tap``
     - IEEE 1149.1 controller with the BIST control and status registers
   * - BIST control
     - ``rxp_bist_control``
     - start edge, request drain, engine run, clearing sweep and status
   * - memory BIST
     - ``rxp_mbist``
     - one engine for each of the top's five macros
   * - port registers
     - ``rxp_port_register``, ``rxp_skid``
     - payload input and host-write output registers, and the register
       stages of the completion and report streams

Each top port is timed to a top register.

Memories
--------

Each SRAM sits behind a wrapper that also carries the BIST port.

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Size (um)
     - Per slice
     - Top
     - Total
     - Power at 1 GHz (mW)
   * - cache state
     - ``rxp_sram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     -
     - 4
     - 1.8
   * - descriptor cache
     - ``rxp_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2D = 4
     -
     - 16
     - 1.5
   * - ring index
     - ``rxp_sram_256x256``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     -
     - 4
     - 4
     - 3.0
   * - completion buffer
     - ``rxp_sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     -
     - 1
     - 1
     - 2.5

The power column is the figure that IR-drop analysis uses for each macro in
the functional workload. Macros are idle in shift.

Indexing:

- The state macro holds four queues a row in 16-bit fields, so the row is
  ``queue / 4``. Writes are masked to one queue's field.
- The descriptor cache has one macro for each slot and queue parity, with
  row ``queue / 2``. A packet reads the D macros of its queue's parity in
  one cycle, and a fill writes one macro.
- Each ring-index macro holds the 512 queues of one slice, two queues a row.
- The completion buffer holds one FIFO of 16 entries for each slice.

The 128x64 register file has one read and one masked write port. A read of
the row being written in the same cycle returns the old contents. The other
macros have a single read/write port. A read-modify-write on one of them
takes two cycles, and a FIFO in one passes at most one entry every two
cycles. This is why completions bypass the buffer when the fill port is
free.

All macros have their pins on the west edge on M4 and obstruct M1 to M4.
Their Liberty views are typical only, with a clock-to-output of about 218 ps
and 50 ps setup and hold at every corner. Sign-off derates them by 10%, but
no corner data stands behind that, so any timing or power figure that
rests on the macros is an estimate. The simulation models of the macros are
our own behavioral models with the LEF's pin names, because the kit ships no
usable model for two of them.

Macro clock pins are clocked about 50 ps ahead of the registers around them,
from a tap planned in the clock tree. Without it, the 50 ps hold on about
3,100 macro inputs would cost several hold buffers each. Reads gain the 50 ps
and writes have slack to give it.

Slice pipeline
--------------

Eight register stages carry the descriptor path and the payload side by
side, one fewer than the architecture plan's nine. A take is issued into the
state pipeline as its beat is transferred, and the split, the address sums
and the rotation share one stage. The descriptor path meets the delayed
payload at the split.

.. list-table::
   :header-rows: 1

   * - Stage
     - Descriptor path
     - Payload
   * - S0
     - west port register; the take enters S1 from the port
     - west port register
   * - S1
     - state row read (row ``queue / 4``)
     - delay
   * - S2
     - state row registered at the macro output
     - delay
   * - S3
     - field select, bypass, update, masked state write, read of all
       descriptor slots of the queue
     - delay
   * - S4
     - descriptors registered, take outcome
     - delay
   * - S5
     - bytes to buffer end and to page end, segment cut, next address
     - split and rotate into the beat register
   * - S6
     - merge into 64-byte lines
     - merge
   * - S7
     - east port register
     - east port register

The state update in S3 and the 64-bit address arithmetic in S5 are the
critical stages. They run between the macros in the north of the slice and
the 256-bit data path in the south.

Cache-state pipeline
--------------------

Each change to a queue's state in the slice passes through stages S1 to S3
as one read-modify-write. Four kinds of operation share it, one per cycle:

1. Takes. A packet's first beat takes its first buffer, and the beat that
   ends a full buffer of a packet that goes on takes the next one. Each take
   is issued as its beat is transferred. Takes have priority.
2. Fill-port operations (fill, ring-empty notice and queue configuration).
   A fill reads the row like a take, so its generation and slot state are
   checked in the same read-modify-write that stores it.
3. Retries of a take that found its slot ``AWAIT``. A retry uses only a
   cycle that no take or fill-port operation wants, because the fill that
   releases it must not be held out.
4. The clearing sweep, which writes each row after a reset or BIST while
   the readys are low.

Minimum-size packets start at most every second cycle, so fill-port
operations get at least one cycle in two at full rate. Two operations on one
queue, or on one state row, can then be one or two stages apart.

A row read in S1 does not yet see the writes of the two operations ahead of
it. One of them writes in the same cycle as the read, and the other writes
in the next. The update in S3 therefore bypasses the fields that those two
writes changed for the same queue. Operations on other queues of the row need
no bypass, because each write is masked to the field of its queue.

Taking buffers
--------------

A packet takes its buffers one at a time, in ring order, starting at the
queue's head slot. Taking a buffer marks the slot ``AWAIT``, moves the head
and adds one to the pending count. A consumed slot becomes ``AWAIT`` rather
than ``EMPTY`` because its report will make the top send either a fill or
a ring-empty notice for it, and only those resolve it.

If the slot a packet needs is ``AWAIT``, the stream pauses with ``pl_ready``
low, and the take is retried until the slot is ``CACHED`` or ``EMPTY``. A
pause lasts at most one report and one descriptor round trip, because an
``AWAIT`` slot always has a report, a request or a notice on its way. A
disabled queue or an ``EMPTY`` slot ends the packet instead. One queue
therefore cannot stop its slice for longer than a report and a round trip.

Buffer sizes are whole beats and a packet starts at a buffer's start, so a
buffer always ends with a beat. When the packet goes on past a buffer, the
last beat of that buffer carries the take of the next one and waits at the
split until the take is resolved. If there is no next buffer, the line of
that beat leaves as the packet's last write, marked with ``hw_eop`` and
``hw_error``, and the rest of the packet is discarded. The
exact outcomes are in *Aspiring-RXP interface*, sections "Queue state in a
slice" and "Host writes".

Descriptor protocol
-------------------

The top owns the rings. For each queue the ring index keeps the producer
index, which doorbells set, the fetch index, which counts what has been
requested, and the credit index, which bounds the fetch index. Enabling a
queue gives it D credits and restarts its next slot at 0, and each
descriptor that the slice consumes returns one. The top therefore cannot
have more descriptors requested or cached for a queue than the slice has
slots.

A configuration clears the queue's pending count in the slice. Reports of
the old configuration may still be on their way at that moment, so the top
ignores the queue's reports from the configuration until the report marked
``qr_flush``. Without this, an old report would add to the new credit and
the top would fetch more than D descriptors. This rule and the restart of
the next slot were found with the reference model, as *Reference model*
records under "Findings".

The window only works if the report that closes it belongs to the last
configuration, so the ring index applies at most one configuration of a
queue at a time. A ring op, or an enable op that turns the queue on or off,
that finds the queue's ``flushing`` bit set at S3 is held. It writes
nothing into the row register (the ring geometry included), pushes no item,
returns its item reservation and does not give ``cfg_done``, so the packet
stays at the head of the completion stream. The unit clears ``cfg_busy`` and
sets ``waiting``, which stops configuration ops from issuing while reports
and looks go on. Any report with ``qr_flush`` applied in the unit clears
``waiting``, and the held op issues again and is applied or held once more.
Doorbells and enable ops without effect are never held. The hold and its
cost are given in *Aspiring-RXP interface*, section "Held configuration
packets".

The prefetch scheduler looks at a queue after a doorbell, an enable, a
consumption report, or a request that left more to fetch. Looking is one
read-modify-write of the queue's ring-index row. If there is something to
fetch, the scheduler writes the new fetch index back and puts a request into
the request FIFO, where it reserved an entry before the read. No row is
locked across the ``dr_`` handshake, and a configuration packet never waits
on the request FIFO. In release 1.1 it can: a look that holds the issue
keeps a configuration packet waiting while the look waits for its request
entry, and so for ``dr_ready`` (*Look latency (release 1.1)*, "Bound from
the asking op"). A request covers at most D descriptors and stops at the
ring end. Its tag carries the queue, the generation, the count less one and
the first slot that it will fill.

If a queue has credit but its ring holds nothing past the fetch index, the
scheduler sends the slice a ring-empty notice. The notice names the
slots that no request covers, and they become ``EMPTY``. Packets that reach
them are dropped rather than wait for a fill that cannot come. A later
doorbell looks at the queue again.

The host may return completions in any order. The completion stage turns
descriptor ``k`` of a completion, for each ``k`` below the count in its tag,
into a fill of slot ``(first slot + k) mod D``, so the slot number, not the
arrival order, puts each buffer in its ring position. The slice consumes
slots strictly from the head. The completion's own count is not read. A
completion with fewer descriptors than its request still fills every slot
that the request covered, with undefined addresses, because a slot left
``AWAIT`` with nothing on its way would stop the slice at the first packet
that needed it. A completion goes straight to its slice's fill port when the
port is free and waits in the completion buffer when it is not.

Each ring configuration and each disable sends the slice a configuration
with the queue's generation, which has moved on by one if a request was made
at the generation before. A fill carries the generation of its request and
a notice the generation current when it was made, and the slice drops
either when it no longer matches. A completion that was outstanding across a
reconfiguration cannot place an old buffer into the new ring. Fills, notices
and configuration for one slice travel on one path and arrive in the order
in which the top created them.

The generation has 4 bits, completions return in any order and a queue may
be configured any number of times while one of its reads is out. The ring
index therefore bounds how far a generation moves while reads are out. It
keeps ``read_issued``, ``generations_held`` and ``epoch`` in 6 of the 13
unused bits of each queue's entry, as *Aspiring-RXP interface*, section
"Generations", gives them. A queue's effective count is ``generations_held``
while its ``epoch`` equals the block's read epoch and 0 otherwise. The
rules keep the generations of a queue's reads that are out or on their way
within the current generation ``cur`` and the ``held`` generations below it:

- A request is made at ``cur`` only with ``held`` at most 14, and sets
  ``read_issued``.
- A ring op or a disable moves to ``cur + 1`` only with ``read_issued`` set
  and then sets ``held + 1``, which is at most 15. The reads out then carry
  ``cur + 1 - 15`` to ``cur``, so none carries the new generation.
- Without ``read_issued`` no read carries ``cur``, and the generation
  stays.
- The read epoch flips only while no read is out or on its way, so every
  count may be taken as 0 after a flip. An entry that was last written two
  flips back matches the epoch again and overstates its count, which is
  safe. With ``read_issued`` set such an entry has no read out, and the sum
  saturates at 15.

A look that finds a count of 15 makes no request, returns its reservation,
keeps the queue's ``want_look`` and raises the ring index's drain request
for one cycle. The prefetch scheduler then holds the request enable of
every ring index low, the same enable that BIST drops, until the epoch
flips. The request queues keep sending, so the drain ends once the host has
returned every read. The epoch flips in a cycle in which no op at S3 of any
ring index holds a request reservation, the request queues and ``dr_`` are
empty and the outstanding-read count is zero. It flips only for a drain or
after a read was sent since the last flip, because flipping in every quiet
cycle could bring a refused look back to the parity that refused it on every
retry. Each op writes its queue's count back with the current epoch, so a
flip clears the count of every queue touched since the previous one.

The check sits beside the look's own count in S3. The epoch compare and the
test for a full count are one gate deep from the row register and enter the
request as one more input of its final AND. The drain request and the epoch
are registered on both sides of the prefetch scheduler.

The clearing sweep writes every entry to zero and the datapath reset clears
the read epoch, the drain and the record of a read sent, so both sides agree
after a core reset or BIST. BIST waits for every read to complete before it
starts, and requests still in the request queues are dropped by the
datapath reset, so no read is out across the sweep. A drain that is running
when BIST starts never ends on its own, because the request queues stop
with the enable, but BIST does not wait for it and the reset clears it.

The generation check does not cover a core reset or BIST, because both
restart the generations at 0. Those cases are handled separately, as
described under "Resets and BIST".

The message protocol and the cache-state pipeline are model-checked in
Murphi, as described in *Aspiring-RXP protocol models*. The ``AWAIT`` state,
the first slot in the tag and the drain before BIST came out of the second
review of the plan, which *Aspiring-RXP design review* records.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used in
   * - ``clk``
     - top port
     - 1.0 ns
     - every mode
   * - ``shift_slice0`` to ``shift_slice3``, ``shift_top``
     - clock-control gates on ``clk``
     - 5.0 ns, rising at 0, 1, 2, 3 and 4 ns
     - shift
   * - ``tck``
     - top port
     - 20 ns, asynchronous to ``clk``
     - every mode

Each slice receives its group clock on its ``clk`` port, which has a 1.0 ns
period in functional and capture mode and 5.0 ns in shift. The modes and
their control settings are tabled in *Aspiring-RXP interface*, section "Scan
and clock control".

The shift clocks are staggered to limit the peak current in shift, which the
package and the tester supply bound. Each edge clocks only one group, about
a fifth of the flops. Paths that cross a group boundary are timed between
shift clocks 1 to 4 ns apart. Hold in shift at the fast corner is a
first-order sign-off case, because the staggered group clocks meet at each
slice boundary. IR drop in shift is another, because random patterns toggle
about half the flops every shift cycle.

The clock control's phase counter and enable registers run on the ungated
``clk``, are not scanned and reset to all groups enabled. ``shift_phase``
brings the phase of the shift clocks to the boundary, so scan ports can be
timed against it. The clock control samples ``scan_en`` at every edge, and every scan flop
and every macro wrapper's shift input takes the sampled copy,
``scan_enable``, so no path runs from the port to a clock gate, a scan
flop or a macro enable within a cycle. A change of
``scan_en`` takes effect only at the end of a round of five cycles, and with
``test_mode`` high the edges after the one that samples a change are held
off for every group for the hold-off that the interface gives. Assertions
in the clock control cover both edges, and the multicycle on
``scan_enable`` in the constraints cites them.

The flow times one constraint set with ``test_mode`` and ``scan_en`` free
and the shift clocks added. OpenSTA passes no edge through a clock gate
held open by case analysis, and repair would otherwise leave the gated flops
of capture and shift unclocked. Sign-off applies case analysis for each mode
separately.

Functional clock gating uses ``rxp_clock_gate``, and the core reset forces
the functional gates open. The only ``tck`` to ``clk`` crossings are the
BIST start bit and the BIST status bits, which pass through ``rxp_sync``.

Resets and BIST
---------------

Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - Event
     - Traffic
     - State
   * - ``rst_n`` alone
     - the ports refuse transfers from the fall of ``rst_n`` until the
       clearing sweep after release has ended
     - core registers and queue state are cleared, the TAP keeps
       its state and a start bit that is still set does not restart BIST
   * - ``trst_n`` alone
     - goes on, unless BIST was running
     - the TAP and its BIST control are reset, a running BIST stops and the
       sweep follows
   * - BIST start
     - no request enters the request queues or is newly presented on
       ``dr_*`` after the 8th ``clk`` edge that follows the Update-DR edge
       setting the start bit, and the readys fall once no request is
       outstanding
     - all 25 macros are tested, then swept, so all queue state is lost
   * - BIST stop
     - the readys stay low until the sweep ends
     - the test ends where it is and the sweep follows

``rst_n`` is asserted asynchronously and released through
``rxp_reset_sync``, whose output ``core_rst_n`` falls with it. The
payload and completion port registers take their accept enable from
``core_rst_n`` as well as from ``ports_open``, and the report registers
and host-write stages from ``core_rst_n`` too, because the BIST control's
``ports_open`` and ``reports_open`` are registers that clear only at the
next edge.
Core registers reset synchronously, because ASAP7's scan flops have no reset
pin, so ``clk`` must run while ``rst_n`` is low. In test mode the
synchronizer holds the core released, to keep scan patterns from resetting
it. Generations restart at 0 after a core reset, so the host must drop each
descriptor read outstanding at the reset before it releases ``rst_n``.

BIST starts on a rising edge of its start bit, seen in the ``clk`` domain.
Before it touches a macro, the top stops issuing requests and waits until
all outstanding requests have completed and their fills have been
delivered, and each slice lets the operations in flight finish. A
completion from before BIST would otherwise pass the generation check after
the sweep. The BIST control's QUIET state, which waits for the completion
stream to empty, closes every port except the report registers. A held
configuration waits for a flush report, so reports are taken until the run
starts, and the held packet is applied before BIST. A report that a slice
makes after that stays in its report registers through BIST, and the
slice's sweep drops it, because it would otherwise close a flush window
after BIST. A core reset discards a held packet, since the completion
stage is on the datapath reset. The data path is then held in reset while the engines run
March C- on all macros, and the TAP reports pass, fail and done. A BIST
run, finished or stopped, ends with the clearing sweep, so no test data can be
read as a descriptor.

Scan
----

There are five scan groups, one for each slice and one for the top, with
sixteen chains each. A chain holds at most 400 flops and stays within its
group, so a group holds at most 6,400 scan flops and each chain shifts on
one group clock. A slice's scan ports are on its north edge, and the top's
scan pins sit on its west edge beside each group.

These flops are not scanned:

- the TAP, which runs on ``tck`` and controls the test itself,
- the clock control's phase counter and enable registers, which must keep
  counting in shift,
- the reset synchronizer and the first stage of each synchronizer, whose
  captured value would depend on the timing of another domain.

Macros are idle in shift. Each SRAM wrapper has a ``shift`` input, driven
by ``test_mode`` and the sampled scan enable, which holds the macro's
enables low after the choice between the functional and the BIST port.
Neither a scanned pipeline register nor the scanned ``bist_active`` can
then start an access, so BIST cannot reach a macro in shift either.
Capture mode reaches the macros as functional mode does. The memories are
covered by BIST, not by scan.

Latency and throughput
----------------------

Latency is counted as *Aspiring-RXP interface*, section "Latency and
throughput", defines it. A 64-byte packet arrives as two beats, and when its
buffer is line-aligned its only line needs both. The line is complete in S6
one cycle after a line of the first beat alone would be, and leaves from the
east register S7. The slice bench's latency run measured 8 cycles against
the limit of 10 (run ``+test=latency``). The top adds its payload input
register and its host-write output register, and the top bench measured 10
cycles against 12.

Throughput is counted in accepted beats of packets that were not dropped,
times 256 bits, over a measurement window. Counting bytes instead would
charge the part-filled last beat of each packet to the design. The
sustained workload offers one beat per cycle on all streams, with packet
lengths uniform from 64 to 1,518 bytes, random queues, 2 KB buffers at any
byte alignment, the host always ready and completions returned 256 cycles
after their requests. The targets are 255 Gb/s in the slice's own bench
and 1,020 Gb/s at the top; in the top's run a single slice has no target of
its own. Over 100,000-cycle windows at seeds 1 to 8 the top bench's workload
run (``+test=workload +window=100000``) gives 1,021.9 to 1,023.6 Gb/s at the
top and 255.0 to 256.0 Gb/s in each slice. At seeds 1 to 24, with buffers
at mixed alignments, all 64-byte aligned and all at a random byte (no
``+placement``, ``+placement=0`` and ``+placement=1``), it gives 1,021.9 to
1,023.9 Gb/s at the top and 254.9 to 256.0 Gb/s in each slice. The rate
does not depend on the alignment: at seed 1 it is 1,023.4 Gb/s with every
buffer 64-byte aligned and 1,022.3 Gb/s with every buffer at a random byte.

The minimum-size rate has no target. Its workload is 64-byte packets offered
at one beat per cycle on all four streams to random queues of all 2,048,
every ring stocked with 64 descriptors, 256-byte buffers at mixed
alignments, the host always ready and completions returned 256 cycles after
their requests. After 10,000 cycles of warm-up, 100,000-cycle windows give
204.1 to 224.3 Gb/s, median 215.2, at seeds 1 to 1,024 (top bench,
``+test=minsize +warm=10000 +window=100000``), so the block sustains at
least 200 Gb/s of minimum-size packets over 100,000 cycles. Shorter windows
spread wider and can fall below 200 Gb/s: a queue whose look finds the
queue of four look rows full waits about 960 cycles for the scan of every
row, and a packet that meets one of its ``AWAIT`` slots holds its stream
that long (*Reference model*, section "Minimum-size packets"). Other documents
refer to this figure. The smallest buffer size that keeps line rate at the
built D, and the causes of the minimum-size rate, are derived in *Reference
model*, section "Derived rates".

Sizing parameter
----------------

``DESC_PER_QUEUE`` (D) is the number of descriptors cached per queue. It is
2 as built. The slice accepts 1 to 4 and the top 1 or 2, because the
descriptor tag holds the count less one and the first slot in one bit each,
and the ring index stops elaboration for a larger D. A queue can absorb D
back-to-back
packets ahead of its prefetch round trip. D moves area more than any other
choice, through the number of descriptor macros and the slice outline.

.. list-table::
   :header-rows: 1

   * - D
     - Descriptor macros per slice
     - Macro area per slice (um2)
     - State field (bits)
     - Slice outline at 52% (um)
     - Stack of four slices (um)
   * - 1
     - 2
     - 1,685
     - 12
     - 72 x 144
     - 608
   * - 2
     - 4
     - 3,090
     - 14
     - 81 x 162
     - 680
   * - 3
     - 6
     - 4,494
     - 16
     - 89 x 178
     - 744
   * - 4
     - 8
     - 5,899
     - 18
     - 96 x 192
     - 800

The state field holds the enable bit, a 4-bit generation, the 3-bit
buffer-size code, a 2-bit head slot and a 2-bit state per slot. The outlines
keep the slice's cell area at the D = 2 estimate, so they are lower bounds
for a larger D. The stack includes an 8 um channel above each slice. Note
that D = 4 needs 18 bits, which does not fit four queues in a 64-bit row,
and the cache-state RTL stops elaboration for it. A D of 3 or more also does
not fit the 700 um top. Only D = 2 is built.

Sizes and margins
-----------------

The requirements estimate about 24,000 cells a slice, 14,000 in the top's
own logic and 110,000 placed cells in all. The closed layout corrects that
plan as below: placed cells are taken from the routed layouts (slice run 16,
top run 42, sign-off's ``placed_cells``), with taps, fill and decaps left
out, and hold buffers counted apart (own check ``hold-buffers-<level>``),
because they are no part of the function and their number follows the
clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized cells (registers)
     - Placed cells
     - Of which hold buffers
     - Cell area (um2)
     - Macro area (um2)
     - Outline (um)
   * - slice
     - 24,000
     - 22,837 (6,207)
     - 25,916
     - 1,208
     - 4,131
     - 3,090
     - 85.806 x 169.56
   * - top, own logic
     - 14,000
     - 26,533 (10,235)
     - 44,572
     - 6,358
     - 6,928
     - 12,730
     - 168 x 731
   * - whole block, placed
     - 110,000
     -
     - 148,236
     - 11,190
     -
     - 25,090
     -

Without hold buffers the block has 137,046 placed cells. The estimate left
out two parts of the top: the two-entry host-write stages (594 bits a
slice, about 7,500 cells) and the ring-index pipelines (about 9,300), which
*Cell count and the descriptors per queue* in the run records counts. The
slice is close to its estimate. Hold buffers aside, placement adds port
buffers, repair and the clock tree to what synthesis gives, 8% in the slice
and 44% in the top.

The slice needs its routed content over 52% of its core:
7,277 / 0.52 = 13,994 um2, built as 83.646 x 167.4 um (*Aspiring-RXP
physical design*, section "Slice floorplan"). Four slices with their
channels stack to 710.4 um, and the top's width adds the payload register
strip on the west side and the column of top logic and ring-index macros on
the east side.

**Floorplan as built.** Both built outlines are larger than these
estimates. The slice is sized from its routed content rather than from the
plan's cell area, and the top's outline follows from the slice's, with a
channel above each slice. The outlines, slots and pins as built are given in
*Aspiring-RXP integration notes*, sections "Outlines" and "Pins, supply and
keep-outs". The slice's outline is derived in *Aspiring-RXP physical
design*, section "Slice floorplan".

Timing targets:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - sign-off corner
     - SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - setup and hold uncertainty
     - 30 ps and 8 ps
   * - SLVT cells
     - at most 28% of cells, about 6,700 per slice and 3,900 in the top's
       logic
   * - hold buffers
     - under 10% of cell area in functional and shift modes, about 370 um2
       per slice and 200 um2 in the top's logic

Port budgets at the top, from the requirements:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - External delay
     - Left inside the top
   * - payload in
     - ``pl_*``
     - 400 ps input
     - 570 ps to the input register
   * - host writes out
     - ``hw_*``
     - 450 ps output
     - 520 ps from the output register
   * - descriptor requests out
     - ``dr_*``
     - 500 ps output
     - 470 ps from the output register
   * - completions in
     - ``cp_*``
     - 500 ps input
     - 470 ps to the input register

The time left is the 1.0 ns period less the external delay and the 30 ps
setup uncertainty, and it still has to cover the register's setup or
clock-to-output time. The slices' port budgets are set by the top's
register stages and are given in *Aspiring-RXP physical design*.

Static IR drop must stay within 3% per rail at 1.25 times the power of each
workload (the functional peak and the shift workload). Drop scales with
current, so the limit at the workload's nominal power is 3% / 1.25 = 2.4%. The
drops of the two levels add, and we share the 2.4% as 0.3% in the slice,
from its M6 pins down, and 2.1% at the top, from the bumps to the slice pins
and the top's cells. The functional peak is estimated at about 115 mW,
which is about 1.2 W/mm2 over the top. The macros take 45.7 mW of it at the
figures in "Memories". The shift workload has no estimate yet.

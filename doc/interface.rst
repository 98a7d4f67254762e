Aspiring-RXP interface
======================

Aspiring-RXP writes received packets into host receive buffers for 2,048
receive queues. The top (``rxp_top``) holds the descriptor rings and fetches
descriptors. Four slices (``rxp_slice``), each owning 512 queues and one
256-bit payload stream, cache the descriptors, place each packet into whole
buffers and emit 64-byte-aligned host writes. This note gives what is seen at
the ports and in the configuration packets, in enough detail to verify the
block from it. Sizes and encodings are set once in ``rxp_pkg``.

Conventions
-----------

- Every interface is valid/ready. A transfer happens on a rising edge of
  ``clk`` where both valid and ready are high. Valid must not depend on ready,
  and once raised, valid and its payload hold until the transfer.
- Queue numbers are global at the top (``q``, 11 bits) and local in a slice
  (``q mod 512``, 9 bits). Queue ``q`` belongs to slice ``q / 512``.
- ``D`` is ``DESC_PER_QUEUE`` (2 as built). A slice allows 1 to 4 and the
  top 1 or 2, because its descriptor tag has one bit for the count and one
  for the first slot.
- Indices and sizes are in descriptors, lengths and addresses in bytes.
  Descriptors are 64-bit buffer addresses of any byte alignment.
- Multi-slice top ports are packed by slice: bits ``[s*W +: W]`` belong to
  slice ``s``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through the reset synchronizer
   * - ``pl_valid``, ``pl_ready``
     - in, out
     - 4, 4
     - payload handshake, one stream per slice
   * - ``pl_data``
     - in
     - 4 x 256
     - payload beat, byte ``i`` of the packet stream in bits ``[8i+7:8i]``
   * - ``pl_sop``, ``pl_eop``
     - in
     - 4, 4
     - first and last beat of a packet
   * - ``pl_queue``
     - in
     - 4 x 9
     - local queue number, read with the first beat
   * - ``pl_len``
     - in
     - 4 x 14
     - packet length in bytes (64 to 16,383), read with the first beat
   * - ``hw_valid``, ``hw_ready``
     - out, in
     - 4, 4
     - host-write handshake, one stream per slice
   * - ``hw_data``
     - out
     - 4 x 512
     - line data, byte ``i`` belongs at line address plus ``i``
   * - ``hw_addr``
     - out
     - 4 x 58
     - line address (byte address bits 63:6)
   * - ``hw_first``, ``hw_last``
     - out
     - 4 x 6, 4 x 6
     - first and last valid byte offset in the line, inclusive
   * - ``hw_queue``
     - out
     - 4 x 9
     - local queue number
   * - ``hw_sop``, ``hw_eop``
     - out
     - 4, 4
     - first and last write of a packet
   * - ``hw_error``
     - out
     - 4
     - with ``hw_eop``: the packet was cut short because no buffer was left
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1, 1
     - descriptor read request handshake
   * - ``dr_addr``
     - out
     - 64
     - host address of the first descriptor to read
   * - ``dr_count``
     - out
     - 3
     - number of consecutive descriptors to read, 1 to ``D``
   * - ``dr_tag``
     - out
     - 17
     - ``{queue[10:0], generation[3:0], count_minus_one, first_slot[0]}``, returned unchanged with the completion
   * - ``cp_valid``, ``cp_ready``
     - in, out
     - 1, 1
     - completion stream handshake
   * - ``cp_kind``
     - in
     - 1
     - 0 descriptor completion, 1 configuration packet
   * - ``cp_tag``, ``cp_count``
     - in
     - 17, 3
     - tag of the request that this completion answers, and a count that the top does not read
   * - ``cp_data``
     - in
     - 256
     - descriptors in 64-bit lanes 0 to the request's count less one, or a configuration packet
   * - ``st_drop_count``
     - out
     - 4 x 16
     - packets dropped or cut short in each slice since reset, saturating
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port, ``trst_n`` asynchronous and active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan test controls, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 96, 96
     - scan chains of at most 400 flops: bits ``[16g +: 16]`` belong to slice ``g`` (``g`` = 0 to 3) and bits ``[95:64]`` to the top
   * - ``shift_phase``
     - out
     - 1
     - high in the ``clk`` cycle whose closing edge clocks scan group 0 in shift mode, low outside shift mode

Slice ports
-----------

The slice's ``pl_*`` and ``hw_*`` ports are one stream of the top's, with
the same meaning. The slice adds these ports toward the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock from the top's clock control (one pulse in five in shift mode)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, acting at ``clk`` edges (in the top, the
       reset synchronizer's output, which falls as soon as the top's
       ``rst_n`` falls)
   * - ``fl_valid``, ``fl_ready``
     - in, out
     - 1, 1
     - fill and notice handshake
   * - ``fl_op``
     - in
     - 2
     - 0 descriptor fill, 1 ring-empty notice, 2 queue configuration
   * - ``fl_queue``
     - in
     - 9
     - local queue number
   * - ``fl_slot``
     - in
     - 2
     - slot of a descriptor fill, or first slot of a ring-empty notice
   * - ``fl_gen``
     - in
     - 4
     - generation of the request (fill), current generation (notice) or new generation (configuration)
   * - ``fl_data``
     - in
     - 64
     - buffer address (fill), number of slots in bits 2:0 (notice), or ``{enable, size_code[2:0]}`` in bits 3:0 (configuration)
   * - ``qr_valid``, ``qr_ready``
     - out, in
     - 1, 1
     - consumption report handshake
   * - ``qr_queue``, ``qr_count``
     - out
     - 9, 3
     - queue and number of descriptors consumed since its last report, 0 to ``D``
   * - ``qr_flush``
     - out
     - 1
     - the first report of the queue since the slice applied a configuration to it
   * - ``bist_run``
     - in
     - 1
     - memory BIST of the slice's macros runs from its rising edge, and stops
       when it falls; a level held high through ``rst_n`` is not an edge
   * - ``bist_busy``, ``bist_done``
     - out
     - 1, 1
     - BIST or a clearing sweep (after BIST or after reset) is running; BIST
       ran to its end since ``bist_run`` last rose (low after a stop)
   * - ``bist_fail``
     - out
     - 5
     - macros that failed (bit 0 cache state, bits 1 to 4 descriptor cache)
   * - ``st_drop_count``
     - out
     - 16
     - packets dropped or cut short since reset, saturating
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains of the slice's group

Payload
-------

A packet of ``len`` bytes arrives as ``ceil(len / 32)`` beats. The first beat
has ``pl_sop`` and carries ``pl_queue`` and ``pl_len``; the last has
``pl_eop``. Every beat but the last is full. The last holds
``len - 32 * (beats - 1)`` bytes in its low lanes, and its upper lanes are
ignored. ``pl_queue`` and ``pl_len`` are ignored on other beats. Packets are at
least 64 bytes, so two first beats are at least two transfers apart. A beat
stream that breaks these rules gives undefined host writes, until the next
``rst_n``, but never stops the slice.

Buffers
-------

Each queue has a buffer size set by its ``size_code``: ``256 << size_code``
bytes (256 bytes to 32 KB). A packet takes whole buffers, one at a time, in
ring order, starting at the start of a fresh buffer. Its bytes are written
from the buffer's address upward. When a buffer is full and bytes remain,
the next descriptor of the queue gives the next buffer. A buffer never holds
parts of two packets.

Host writes
-----------

The bytes of a packet are cut into host writes at every 64-byte line
boundary of the host address. A buffer's end always ends a write, and so does
a 4 KB page boundary, which is a line boundary. Each write carries the line
address, the first and last valid byte offsets (inclusive) and the data at
their lanes. Bytes outside ``hw_first`` to ``hw_last`` are undefined. The
writes of one packet leave in address order within each buffer and in buffer
order. ``hw_sop`` marks the first write of a packet and ``hw_eop`` its last.
Writes of different packets of a slice leave in the order of the packets.

A packet whose buffers run out before its end (see below) stops being
written. The last write that had a buffer carries ``hw_eop`` and
``hw_error``. The rest of the packet's beats are accepted and discarded.

Queue state in a slice
----------------------

Each queue has, in its slice, an enable bit, a generation, a buffer size
code, a head slot and ``D`` slots. A slot is ``CACHED`` (it holds the next
descriptor in ring order after those in earlier slots from the head),
``AWAIT`` (its descriptor was consumed or the queue was enabled, and a fill
or a ring-empty notice will follow), or ``EMPTY`` (the ring had no
descriptor for it at the top's last look).

- A packet's first buffer comes from the head slot. If the queue is
  disabled, or the head slot is ``EMPTY``, the packet is dropped whole,
  ``st_drop_count`` increments and no write is made.
- If the slot needed (first or later buffer) is ``AWAIT``, the stream pauses
  (``pl_ready`` low) until it turns ``CACHED`` or ``EMPTY``. A later buffer
  that is ``EMPTY`` cuts the packet short as above, and ``st_drop_count``
  increments. So does a later buffer of a queue whose generation changed
  since the packet's first buffer was taken, because a packet never spans
  two generations.
- Taking a buffer marks its slot ``AWAIT``, moves the head to the next slot
  (modulo ``D``) and adds one to the queue's pending consumption count.
- ``pl_ready`` is low only while a needed slot is ``AWAIT``, while the host
  writes are held up by ``hw_ready``, during reset, a sweep or BIST, and for
  one cycle for each beat that makes two host writes, within 16 cycles after
  that beat's transfer. It rises again at most
  16 cycles after the fill or notice that ends a pause was transferred.
  At the top's ports, ``pl_ready`` falls within 12 cycles of the transfer of
  the beat whose take finds its slot ``AWAIT`` (for a take held back behind
  an earlier pause of the stream, within 12 cycles of that pause's end),
  unless the pause ends first, and with the slice's fill port free it rises
  within 16 cycles of the transfer on ``cp_*`` of the completion that ends
  the pause.
- A paused packet goes ahead of fills, so a fill-port operation waits at most
  4 cycles for the packets' own use of the queue state.
- Pending counts are reported on ``qr_*``, one queue a transfer, with the
  whole count, which is then cleared. Reports never hold up the stream.
- Applying a configuration clears the queue's pending count and marks its
  next report with ``qr_flush``. That report is sent even with a count of 0.
  Every other report has a count of at least 1.

Fill port operations, applied in the order received:

.. list-table::
   :header-rows: 1

   * - ``fl_op``
     - Effect
   * - 0 fill
     - If the queue is enabled, ``fl_gen`` equals the queue's generation and
       slot ``fl_slot`` is not ``CACHED``, the descriptor ``fl_data`` is stored
       there and the slot becomes ``CACHED``. Otherwise the fill is dropped.
   * - 1 ring empty
     - If ``fl_gen`` equals the queue's generation, each of the
       ``fl_data[2:0]`` slots from ``fl_slot`` upward (modulo ``D``) that is
       ``AWAIT`` becomes ``EMPTY``. Other slots are unchanged.
   * - 2 configuration
     - The queue takes generation ``fl_gen``, enable ``fl_data[3]`` and size
       code ``fl_data[2:0]``, its head returns to slot 0 and its pending count
       is cleared. Every slot becomes ``AWAIT`` when enabled, ``EMPTY`` when
       disabled.

Descriptor rings at the top
---------------------------

For each queue the top keeps the ring base, the ring size (``2^ring_code``
descriptors), the producer, fetch and credit indices, the next slot, the
generation and the enable bit. Indices count modulo ``2^16``, and ``fetch``
is below ``producer`` when ``(producer - fetch) mod 2^16`` is not 0. The
host keeps ``producer - fetch`` at most the ring size. The ring position of
index ``i`` is ``i mod size``, and its descriptor lies at
``base + 8 * (i mod size)``, modulo ``2^64``.

- A queue is fetched while it is enabled and ``fetch`` is below both
  ``producer`` and ``credit``. A request reads
  ``min(producer - fetch, credit - fetch, size - fetch mod size, D)``
  descriptors, so it never wraps past the ring end. Its tag carries the
  queue, the generation, the count less one and the next slot. ``fetch``
  then advances by the count and the next slot by the count modulo ``D``.
- A consumption report adds its count to ``credit``. Reports of the old
  configuration can still be on their way when a queue is configured again,
  so the top ignores a queue's reports from the moment it sends the slice a
  configuration until the report that carries ``qr_flush``. That report's
  count is applied. We call this interval the queue's flush window.
- A ring packet or an enable packet with effect is held at the head of the
  completion stream while its queue's flush window is open (see "Held
  configuration packets").
- When a queue is looked at with ``fetch`` equal to ``producer`` and below
  ``credit``, a ring-empty notice goes to its slice. It names the
  ``credit - fetch`` slots from the next slot, which no request covers.
- Ring-empty notices, fills and configuration reach a slice in the order in
  which the top created them. A notice is created when the queue is looked
  at, a fill when its completion is accepted.
- A queue is looked at after a report, a doorbell, an enable, and a request
  that left ``fetch`` below ``credit``. Without the last, slots that no
  request covers would get no ring-empty notice once the producer is
  reached.
- Releases 1.0.1 and 1.0.2: a look waits in a queue of four rows. When
  that is full it is taken by a scan of every row, which moves only while
  the queue of rows is empty. A look therefore comes within two scan passes
  (2,048 cycles), counted from the asking op's S3 to the look's S3, while no
  other look, report or configuration op of the slice is pending. Under
  sustained load no bound is given.
- Release 1.1: a queue that wants a look sets its row's bit in a look map
  of 256 rows, which offers the wanting rows in turn from the row looked at
  last. A queue is looked at within 11,298 cycles of the update made by
  the report, doorbell, enable or request that asked for it (7,707 without
  configuration packets). A report that has reached the top waits at most
  13 cycles before its slice's ring index takes it (7 without
  configuration packets), and a configuration packet at the head of the
  completion stream waits at most 18. None of these counts include cycles
  in which ``dr_ready`` holds a request back while ``dr_valid`` is high,
  cycles in which the top's two places for the slice's ring-empty notices
  and configurations are both full because its fill port has not taken
  them, drains (see "Generations") or BIST. A look that a full count of
  generations refuses is a look, and the queue asks for another at once.
  The time from a
  consumption to its report reaching the top is not bounded under load.
  *Look latency (release 1.1)* derives these figures.

A completion carries its request's tag, with descriptor ``k`` in bits
``[64k +: 64]``. The top takes the count and the first slot from the tag
and turns lane ``k``, for each ``k`` below that count, into a fill of slot
``(first_slot + k) mod D``. It does not read ``cp_count``, so a completion
always fills exactly the slots that its request covered. A lane that the
host did not fill gives its slot an undefined buffer address. Completions
may return in any order. A completion whose count differs from its
request's gives undefined fills but never stops the block.

Configuration packets
---------------------

A configuration packet is a ``cp_*`` transfer with ``cp_kind`` high. Its
``cp_tag`` and ``cp_count`` are ignored, and so are the bits of ``cp_data``
that the table below does not name. The ring base is any byte address.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``cp_data``
   * - operation
     - 3:0
   * - queue
     - 14:4
   * - ring: base address
     - 79:16
   * - ring: ``ring_code`` (1 to 15)
     - 83:80
   * - ring: ``size_code``
     - 86:84
   * - enable: enable bit
     - 16
   * - doorbell: producer index
     - 31:16

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - 1 ring
     - Sets base, ring size and buffer size, clears the producer, fetch and
       credit indices and the next slot, disables the queue and moves its
       generation on (see "Generations"). The slice gets a configuration
       with the queue's generation.
   * - 2 enable
     - With the bit set on a disabled queue: sets ``credit`` to ``fetch + D``
       and the next slot to 0, enables the queue, sends the slice a
       configuration and looks at the queue. With the bit clear on an
       enabled queue: disables it, moves its generation on and sends the
       slice a configuration. Otherwise no effect.
   * - 3 doorbell
     - Sets the producer index and looks at the queue.
   * - others
     - No effect.

Configuration for a slice reaches it in order with that slice's fills.

Held configuration packets
--------------------------

The report that closes a flush window must be the flush report of the
queue's last configuration. The flush report of an enable carries the
buffers that packets took under it, and more reports of that enable can
follow it. If another configuration were applied before that flush report
arrived, the report would close the new window, and the enable's later
reports would count toward the credit of the next enable. A flush report of
a ring packet or a disable carries a count of 0, but it would still close
the window of an enable applied after it. The top therefore holds every
configuration that takes effect while the window is open:

- A ring packet, or an enable packet that enables or disables its queue, is
  held when it finds the queue's flush window open.
- A held packet changes nothing. It stays at the head of the completion
  stream, so ``cp_ready`` is low behind it, and no descriptor completion or
  other configuration packet of any slice is accepted meanwhile.
  Consumption reports and the scheduler's looks go on.
- The top tries a held packet again after each report with ``qr_flush``
  from the same slice. It is applied once its queue's window has closed,
  and is held again otherwise.
- Doorbells and enable packets without effect are never held.

A configuration of a queue is held only when it follows another
configuration of the same queue closely. This includes the bring-up of a
queue, a ring packet followed by an enable, when both are sent back to
back. Without other traffic the hold lasts about 17 cycles, so a ring
packet and an enable take about 22 cycles of the completion stream instead
of 8. Under load the hold also waits for the slice's buffered fills ahead
of the configuration (about 50 cycles) and for the slice's reports of other
queues ahead of the flush report, which can take 1,000 to 2,000 cycles when
a few hundred queues of the slice have counts pending. These figures come
from the RTL's timing. The top bench measured a hold of 735 cycles with
counts of 318 queues of the slice pending. The flush report left after 242
of them, at about one report every 3 cycles while the packet was held
(*Aspiring-RXP top verification*, section "Results of the
held-configuration cases"). Software that configures many queues should
send the ring packets of all of them before their enables, so that each
enable finds its window closed.

Note that nothing acknowledges a disable. While a disable is held, the queue
is still fetched and packets are still written into its buffers.

Generations
-----------

The slice stores a fill only when its generation is the queue's, and
completions return in any order. The top therefore never gives a queue a
generation that one of its reads still carries, however often the queue is
configured while the read is out. The completion stream is never held for
this. New requests are held back instead. The ring index keeps three fields
for each queue, and the prefetch scheduler keeps one epoch bit for the
block.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``read_issued``
     - 1
     - a request was made at the queue's current generation
   * - ``generations_held``
     - 4
     - earlier generations of the queue that can still have reads out
   * - ``epoch``
     - 1
     - the block's epoch when ``generations_held`` was written

- A ring packet or a disable moves the generation on by one only when
  ``read_issued`` is set. The count of generations held then grows by one
  and ``read_issued`` is cleared. Otherwise the generation stays, since no
  read carries it. The first ring packet after a reset therefore leaves
  generation 0.
- A queue's count is taken as 0 when its ``epoch`` differs from the
  block's. Every op that updates the queue writes the count back with the
  block's epoch.
- A queue makes no request while its count is 15. The look that finds it so
  asks for a drain, and the queue keeps wanting a look.
- During a drain no ring index makes a request for any queue. Requests
  already made still go out on ``dr_``.
- The block's epoch flips, and a drain ends, in a cycle in which no request
  is being made, the request queues and ``dr_`` are empty and every read has
  completed, if a drain asked for it or a read was sent since the last flip.

A queue reaches a count of 15 only when it moves through 15 generations,
each with a read of its own, without a cycle in which every read of the
block has completed. A drain lasts until the host has returned every read
that is out, so a host that keeps a read back stops new requests of every
queue until it returns it.

After the clearing sweep every count, epoch and ``read_issued`` is 0, and
so is the block's epoch. BIST starts only after every read has completed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two packets to one queue, first beats two transfers apart
     - The second sees every effect of the first: it takes the next slot and
       pauses or drops on that slot's state.
   * - Two packets to queues of one state row (same ``queue / 4``)
     - Each sees the other's effect on its own queue only; both are served as
       if alone.
   * - A fill-port operation and a packet on one queue
     - The order in which the slice applies them is free when the operation's
       transfer and the packet's first beat are less than 8 cycles apart. A
       packet that pauses on the slot always sees the fill or notice. A
       packet's takes are applied in the slice's packet order, so a packet
       behind a paused one sees every fill-port operation applied before
       that pause ends.
   * - A fill and a packet on one descriptor macro
     - Both are served. A fill may wait up to one cycle for the packet.
   * - A doorbell and a prefetch on one ring-index row
     - Applied in some order. The doorbell's producer index is never lost,
       and the queue is looked at after it.
   * - A configuration packet and a completion back to back
     - Applied in arrival order. A completion for a generation that the
       configuration ended is dropped by the slice.
   * - A read out while its queue is configured many times
     - Its completion is dropped by the slice. New requests of every queue
       can wait for a drain until it has returned.
   * - Two configuration packets with effect for one queue back to back
     - The second is held, with ``cp_ready`` low, until the first one's
       ``qr_flush`` report has been applied, and is then applied.
   * - A memory access during BIST
     - None is made: every ready is low while BIST or its sweep runs.
   * - A transfer in the first cycle after a reset or BIST
     - Refused: readys rise only after the clearing sweep, and the first
       transfer that a ready allows is served normally.
   * - A transfer offered while ``rst_n`` is low
     - Refused: ``pl_ready`` and ``cp_ready`` fall when ``rst_n`` falls,
       without waiting for a ``clk`` edge.

Resets, BIST and sweeps
-----------------------

``rst_n`` resets every core register and starts the clearing sweep.
``pl_ready`` and ``cp_ready`` fall as soon as ``rst_n`` falls, so no
payload beat or completion is taken at an edge while it is low. They
follow ``rst_n`` through the reset synchronizer's clear and two gates,
not through a register, so a neighbour that samples them less than that
delay after the fall can still see them high or changing. While the sweep
runs every ``*_ready`` and every ``*_valid`` output is low. Every ready of
the top rises in the same cycle at the sweep's end: after a core reset at the
259th ``clk`` edge after the first edge that samples ``rst_n`` high, and
after BIST or a stop together as well. After it,
every queue is disabled with generation 0 and empty slots, and every ring
index is zero. Descriptor reads that were outstanding at the reset must be
dropped by the host before it releases ``rst_n``, because generations restart
at 0. A configuration packet that was held or in the completion stage at the
reset is discarded with the rest of the queue state.

``st_drop_count`` is cleared only by ``rst_n``.

``trst_n`` resets only the TAP and the BIST control that it owns. Traffic goes
on. Test-Logic-Reset, through ``trst_n`` or TMS, clears the start bit, so a
running BIST stops and the clearing sweep follows.

BIST starts on a rising edge of the ``BIST_CONTROL`` start bit, which a core
reset does not see as an edge. A ``trst_n`` or ``rst_n`` within 4 ``clk``
cycles of the Update-DR edge that sets the start bit may or may not start
BIST, and a run started so is stopped again by either. The top first stops
issuing requests, so that no request enters the request queues, and no new
request is presented on ``dr_*``, later than the 8th ``clk`` edge after that
Update-DR edge (one that is presented already stays until it is transferred;
those still in the request queues are dropped with the queue state), and waits
until every outstanding request has completed, then holds every ready low
except ``qr_ready``, which stays open until every packet in the completion
stage, a held one included, has been applied. It then tests all 25 macros
with a March C- pattern, and ends with the clearing sweep. A report still
waiting in a slice is dropped by the slice's sweep, and that slice's
``qr_valid`` falls in the first cycle of the sweep.
Clearing the start bit stops a running BIST, which also ends with the sweep.
All queue state is lost, so software configures every queue again. A stop
while BIST still waits for requests or for the completion stage returns to
traffic without a sweep, and the queue state is kept.

Test access port
----------------

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x0A57_8001``, the reset instruction
   * - ``BIST_CONTROL``
     - ``0010``
     - 1 bit: start
   * - ``BIST_STATUS``
     - ``0011``
     - 28 bits: ``{fail[24:0], pass, done, busy}``, fail bits 0 to 19 are
       slices 0 to 3 in the slice order of ``bist_fail``, 20 to 23 the ring
       index macros and 24 the completion buffer
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

``BIST_CONTROL`` captures the current start bit. The status bits are
sampled on ``tck`` through two-stage synchronizers and mean:

- ``done``: the last run ended. A start clears it, it stays low after a
  stop, and it is kept when the start bit is cleared after the run.
- ``pass``: ``done`` with no fail bit set.
- ``busy``: BIST waits, runs or sweeps, or the sweep after a reset runs.

``rst_n`` clears ``done``, ``pass`` and the fail bits, and ``trst_n`` does
not.

Scan and clock control
----------------------

The clock control drives each scan group (slice 0 to 3 and the top) through
its own clock gate. Its phase counter and enable registers run on the
ungated ``clk``, are not scanned, and reset to every group enabled.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Group clocks
   * - functional
     - 0
     - 0
     - every group on ``clk``
   * - capture
     - 1
     - 0
     - every group on ``clk``, held off as below
   * - shift
     - 1
     - 1
     - group ``g`` gets one ``clk`` pulse in five, ``g`` cycles after group 0

The clock control samples ``scan_en`` at every ``clk`` edge, and every scan
flop, in the slices and in the top, takes that sampled copy as its scan
enable. The edge that samples a change of ``scan_en`` still clocks the groups
in the old mode. With ``test_mode`` high, the 8 edges after it are held off
for every group, so no group is clocked until the new scan enable has settled
everywhere. ``shift_phase`` stays low in the 8 cycles that end with those
edges. In the cycle in which ``scan_en`` changes it still follows the old
mode, because that cycle's closing edge does. The constraints time the
sampled scan enable with the same multicycle, and ``scan_en`` itself within
one cycle into the clock control. A change of ``scan_en`` takes effect only
at the end of a round of five cycles. The groups that the sampling edge and
the edges before it in that round clock get one shift edge more than the
rest, so every group has shifted equally often when shift ends only if the
fall of ``scan_en`` is sampled by the round's last edge (group 4's, four
cycles after the edge that ``shift_phase`` marks). ``shift_phase`` marks
the cycle that ends with group 0's edge. The tester changes ``scan_in`` and
samples ``scan_out`` of group ``g`` relative to that edge plus ``g`` cycles.

The macros follow the sampled copy too. While ``test_mode`` and the
sampled scan enable are both high, every SRAM wrapper holds its macro's
enables low, on the BIST port as well as on the functional one, so no
macro is read or written in shift. Capture reaches the macros as
functional mode does, and so does the edge that samples the rise of
``scan_en``, because that edge still clocks the groups in capture mode.

Latency and throughput
----------------------

Latency is counted from the transfer of a packet's first beat on ``pl_*`` to
the transfer of its first host write on ``hw_*``, with ``hw_ready`` high and no
other packet in the slice. It is at most 10 cycles in a slice and 12 across
the top. Throughput is accepted beats of packets that were not dropped,
times 256 bits, over the measurement
window, at 1.0 GHz.

A take's report is offered on ``qr_*`` at most 10 cycles after the
transfer of the beat that made the take. This holds when the slice has no
other count pending and no report on offer at the take, makes no other take
and applies no configuration in those cycles, and ``qr_ready`` is high. At
the top, the take of a queue whose ``fetch`` equals its ``credit`` and is
below its ``producer`` leads to a request for that queue on ``dr_*`` at most
17 cycles after the beat's transfer on ``pl_*``, and one cycle later for each
request of another slice that is transferred before it. This holds with
``dr_ready`` high and no other take, report, look, request or configuration
of the same slice in flight. Under load neither time is bounded (see
"Descriptor rings at the top").

Aspiring-RXP protocol models
============================

The descriptor protocol between a slice and the top, and the cache-state
pipeline that applies it inside the slice, are checked with two Murphi
models. Rumur turns each model into a C verifier that explores every reachable
state. ``make model`` runs both, with the decided protocol and with a few
settings that are wrong on purpose, and fails if a check ends otherwise than
expected or if the checks of one model take more than five minutes in all.
Its build folder is ``build/murphi``, where each check leaves its verifier, its
log and its trace.

What the models found went into the decisions below, and each counterexample
against the interface as written is also a testbench case.

Message model
-------------

The message model (``model/murphi/rxp_protocol.m``) follows one slice and the
top through the protocol of *Aspiring-RXP interface*, sections "Queue state in
a slice", "Descriptor rings at the top" and "Configuration packets". Every
actor moves on its own, in any order:

- software sends ring configurations, enables, disables and doorbells, one
  descriptor a doorbell, and does not know whether the top will hold them
- the top applies a configuration packet when it arrives, or holds it at the
  head of the completion stream while its queue's flush window is open.
  Completions and later packets wait behind a held packet, and reports and
  looks go on.
- the prefetch scheduler looks at a queue after a report, a doorbell, an
  enable or a request, and issues a request or a ring-empty notice
- the host takes a request when it has a free tag and returns completions in
  any order
- the completion stage turns a completion into fills of slots
  ``first_slot + k``, which travel with notices and configurations on one
  ordered fill path
- the slice applies fills, notices and configurations, and sends its pending
  counts to the top as reports
- packets arrive one at a time and take buffers from the head slot, pausing on
  an ``AWAIT`` slot. A packet may end after any buffer, so it can need more
  than D buffers.
- a core reset clears both sides, and the host drops its outstanding reads

A message that arrives in a state that should never see it is an error, for
example a fill of the current generation that finds its slot ``CACHED``.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - slots per queue (``D``)
     - 2
   * - queues
     - 2, in one ring-index row and one state row
   * - ring
     - 4 entries
   * - index counters
     - modulo 8, so a full ring differs from an empty one
   * - generation
     - 2 bits
   * - host tags (request FIFO and outstanding reads together)
     - 2
   * - fill path
     - 3 entries, a completion is one entry

A descriptor is known by its ring index, so a slot holds the right buffer if
it holds the right index. Generations are kept relative to the top's, which
lets every reconfiguration of a queue look the same to the verifier. Fields
that no longer matter, such as the slot and index of a request whose
generation has ended, are left undefined.

Once software stops sending, the model requires that every run ends and
ends settled. Settled means that nothing is in flight and that each slot of
an enabled queue is ``CACHED`` with its ring-order descriptor where the host
has posted one, and ``EMPTY`` where it has not. Each step after software
stops must lower a count of the work left (requests to make, reads,
fills, cached slots, reports, looks, notices, the packet), so such runs
cannot loop. A state that is not settled and has no step left is reported
as a deadlock.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - ownership and data
     - every fill of the current generation goes to an enabled queue, finds
       its slot not ``CACHED`` and carries the ring index that ring order
       gives the slot, counted from the head
   * - order
     - a slot takes only the index that ring order gives it, and the head
       moves one slot a buffer, so buffers are used in ring order and none
       twice
   * - stale generations
     - no fill of an ended generation passes the slice's generation check,
       and a packet never takes buffers of two generations
   * - credit
     - credit never runs more than D ahead of fetch, and a pending count never
       exceeds D
   * - notices
     - a ring-empty notice never names a ``CACHED`` slot
   * - deadlock and progress
     - once software stops, every run ends settled as above, so a paused
       packet is served or dropped and posted descriptors get cached

One queue is explored completely. Two queues are explored to a depth of 16
steps, which the verifier keeps exactly only on one thread. Both fit in the
time limit only at these sizes.

Pipeline model
--------------

The pipeline model (``model/murphi/rxp_cache_pipe.m``) runs the cache-state
unit of *Aspiring-RXP specification*, section "Cache-state pipeline", cycle
by cycle. One operation enters a cycle: a take (packet header), a fill, a
ring-empty notice or a configuration. Takes enter at least two cycles apart,
and other operations in any cycle.

.. list-table:: Pipeline timing as modelled
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - t
     - S1
     - row read, which returns the old contents if a write to the row lands
       in the same cycle
   * - t + 1
     - S2
     - row registered at the memory output
   * - t + 2
     - S3
     - field select, bypass from the writes issued in cycles t + 1 and t
       (newer first) when they hit the same row and queue, update, masked
       write of the queue's field
   * - t + 3
     - memory
     - holds the write

Every operation is also applied atomically to a reference copy of the state
in the cycle it enters. S3 must then give the same outcome (slot taken,
pause, no buffer, fill stored or dropped) and write the same field as the
reference, and the memory must equal the reference whenever no operation on
the queue is in flight.

Field values are kept for one queue. The other queue of its row and the queue
at the same position of the second row send operations that carry only their
row and position, which is enough for the bypass compare, because each
write is masked to its own queue's field. The queue's field holds the head
slot, two slot states, the enable bit and a generation of one bit. The size
code is left out, because only a configuration writes it and it is read with
the head slot like the enable bit. Operations may arrive in orders that the
protocol never sends, which only widens the check.

Runs
----

The table gives one run of ``make model`` with four verifier threads for
the one-queue and pipeline checks and one for the others. Seconds are the
verifier's own time, and generating and compiling each verifier adds 8 to
16 seconds. The one-queue and two-queue checks run the decided setting,
which holds a configuration while its queue's flush window is open.

.. list-table:: Results of make model
   :header-rows: 1

   * - Check
     - Setting
     - States
     - Seconds
     - Result
   * - ``protocol_one_queue``
     - one queue, complete, as decided
     - 5,328,120
     - 30
     - no error
   * - ``protocol_two_queues``
     - two queues, 16 steps, as decided
     - 2,809,569
     - 71
     - no error
   * - ``protocol_flush_window``
     - reports ignored up to ``qr_flush``, no hold
     - 9,009
     - 0
     - credit runs more than D ahead of fetch
   * - ``protocol_flush_hold_enabled_only``
     - hold only ring packets and disables of enabled queues
     - 27,304
     - 0
     - credit runs more than D ahead of fetch
   * - ``protocol_next_slot_kept``
     - enable keeps the next slot
     - 31,501
     - 0
     - a fill carries another descriptor than ring order gives its slot
   * - ``protocol_packet_across_gen``
     - packet goes on into a new generation
     - 96,352
     - 2
     - a packet takes buffers of two generations
   * - ``protocol_no_look_below_credit``
     - no look after a request that reaches the producer
     - 1,167
     - 0
     - posted descriptors are not cached once traffic stops
   * - ``protocol_gen_reused``
     - software may wrap the generation
     - 107,767
     - 2
     - a fill of an ended generation passes the generation check
   * - ``protocol_reads_kept_at_reset``
     - host keeps its reads across a core reset
     - 436
     - 0
     - a fill of an ended generation passes the generation check
   * - ``protocol_row_lock``
     - row lock held across the request handshake
     - 883,426
     - 20
     - deadlock
   * - ``cache_pipe``
     - as specified
     - 640,952
     - 34
     - no error
   * - ``cache_pipe_no_two_ahead``
     - no bypass from the write two cycles ahead
     - 33,732
     - 1
     - written field differs from the atomic result

The checks of the message model took 262 seconds in all with compilation,
and those of the pipeline model 56 seconds. The hold nearly doubles the
two-queue check's time (43 seconds before it), so the message model has
less than 40 seconds of its five-minute budget left. A run that also checked the decided
setting under its own name took 326 seconds and failed the budget, so that
check was left out, since it explores exactly the states of
``protocol_one_queue``.
We also ran, outside ``make model``, the one-queue model with the ignore
window and the generation check together (6,767,570 states, no error) and
with the look rule as written but the settled check allowing ``AWAIT`` slots
(3,484,908 states, no error), both before the hold was added. A setting that
lets the scheduler look again after every notice fails the progress check,
and a check whose verifier is stopped by the time limit fails ``make model``.

Decisions
---------

Each decision below is a constant of the message model. The checks above set
it back to the interface as written and show the failure.

The top holds a configuration while the flush window is open
  ``protocol_flush_window``. A queue is enabled, one descriptor is fetched
  and its completion returned, and then a ring configuration and an enable
  follow before the report that carries ``qr_flush`` of the first enable has
  left the slice. A packet takes the old buffer, so that report carries a
  count of 1. It reaches the top after the second enable, ends the ignore
  window and adds one credit to the new ring, and the top may then request
  three descriptors for two slots. A generation in each report also passes
  the model, but the slice would need it for every queue with a pending
  report, and its scan chains have room for about 200 more flops. We decided instead that the top
  holds a ring packet or an enable with effect at the head of the
  completion stream while its queue's window is open
  (``CONFIG_WAITS_FOR_FLUSH`` and ``DISABLED_WAITS_FOR_FLUSH``), so the
  report that closes a window is always the last configuration's. Reports
  keep ``qr_flush`` and carry no generation.

  ``protocol_flush_hold_enabled_only`` holds only a ring packet or a
  disable of an enabled queue, which leaves the bring-up of a queue (ring
  packet, then enable) unheld. It fails. A ring packet is followed at once
  by an enable and by a second ring packet, which is held. The ring
  packet's flush report, with a count of 0, closes the enable's window, so
  the held ring packet is applied while the enable's reports are still to
  come. After a few more configurations such a report adds to a new
  enable's credit.

The enable restarts the next slot
  ``protocol_next_slot_kept``. A disable and an enable with one descriptor
  fetched leave the top's next slot at 1 while the slice's head returns to
  0, and the next fill lands one slot off. The interface now sets the next
  slot to 0 on an enable, and the model passes with that rule.

A packet never spans two generations
  ``protocol_packet_across_gen``. A packet takes the one cached buffer and
  pauses on the next slot. A ring configuration and an enable reach the
  slice, then a fill of the new ring, and the packet goes on into the new
  ring's buffer. We decided that a later buffer is taken only while the
  queue's generation equals the one of the packet's first buffer. Otherwise
  the packet is cut short as for an ``EMPTY`` slot, with ``hw_eop`` and
  ``hw_error``, and ``st_drop_count`` increments.

The top looks again while fetch is below credit
  ``protocol_no_look_below_credit``. After an enable with one
  descriptor posted, the request reaches the producer and leaves fetch below
  credit. No look follows, so slot 1 stays ``AWAIT`` with no fill or notice
  on its way, against the definition of ``AWAIT``. A packet that needs it
  pauses until the report of an earlier buffer makes the top look. This is
  not a deadlock, but the pause is needless. We decided that the queue is
  looked at again after every request that leaves fetch below credit, so
  the ring-empty notice follows the request at once.

A generation is not reused while it is in flight
  ``protocol_gen_reused``. A read is outstanding while its queue is
  reconfigured as many times as the generation has values. Its completion
  then matches the queue's generation and is stored as new. The top now
  prevents this itself, and software may configure a queue as often as it
  likes. Waiting at the head of the completion stream would deadlock (DR-15
  of *Aspiring-RXP design review*), so the top holds back new requests
  instead. It moves a generation on only after a read was made at it,
  counts the generations that can still have reads out and drains the reads
  before a move could bring one back (*Aspiring-RXP specification*, section
  "Descriptor protocol"). The model does not follow that count. Its software
  actor keeps to what the count gives, in the exact form in which no change
  may bring back a generation that a read, a fill, a configuration on its
  way or the slice still holds.

An enable after a disable resumes at the fetch index
  The interface does not say where a queue resumes. The model takes the
  top's rule as written, so descriptors fetched before the disable and not
  used are skipped, and it checks ring order from the fetch index on.
  Software cannot read the fetch index, so after a disable it reclaims the
  buffers that no packet used and sends a ring configuration before it
  enables the queue again.

The other two broken settings confirm rules that the interface already has.
With the host's reads kept across a core reset, a completion of generation
0 is stored after the reset. With the ring-index row locked from a look until
the host takes the request, a configuration packet for the row waits at the
head of the completion stream, the completions behind it cannot free the
host's tags, and the request never leaves. This is finding DR-15 of
*Aspiring-RXP design review*.

The pipeline model found no fault in the pipeline as specified. Without the
bypass from the write issued two cycles earlier, a take that enters two
cycles after a fill on the same queue reads the row in the cycle the fill's
write lands, sees the old field and writes it back, so the fill is lost.

Testbench cases
---------------

Each case gives the port events in order and the expected outcome. Queue
``q`` is any queue of slice 0, and its ring has 4 entries.

.. list-table::
   :header-rows: 1

   * - Case
     - Bench
     - Port events
     - Expected
   * - report after a reconfiguration
     - top
     - Give slice 0 a backlog of reports by sending one minimum-size packet
       to each of a few hundred other queues with cached buffers. Meanwhile
       configure the ring of ``q``, enable it, post 1 descriptor and return
       the completion of its request at once. Send a one-buffer packet to
       ``q`` as soon as its buffer is cached, then a ring configuration and
       an enable of ``q``, and post 4 descriptors on the new ring. Repeat
       with backlogs of several sizes.
     - Until a packet takes a buffer of the new ring, requests for ``q``
       cover at most 2 descriptors of it, and no buffer is skipped.
   * - configuration held for the flush report
     - top
     - With a report backlog in slice 0 as above, send a ring packet of
       ``q``, an enable of ``q``, a ring packet of ``q``, a ring packet of a
       queue of slice 1 and a completion, back to back. Repeat with a
       disable in place of the second ring packet.
     - Each configuration of ``q`` after the first is applied only after
       the ``qr_flush`` report of the one before it, and ``cp_ready`` stays
       low meanwhile. No packet is lost and the last configuration of
       ``q`` holds.
   * - BIST during a hold
     - top
     - Send a ring packet and an enable of ``q`` back to back and start
       BIST 0 to 40 cycles after the enable, one run per offset, then again
       under a report backlog.
     - BIST runs to done and passes, and the enable was applied before it.
   * - report across BIST
     - top
     - Enable ``q``, start BIST 0 to 20 cycles later, and after BIST send a
       ring packet and an enable of ``q`` back to back.
     - No report of slice 0 is taken after BIST before the ring packet's
       own flush report, and the enable is held until then.
   * - packet across a reconfiguration
     - slice
     - Configure ``q`` with generation 1, enabled, size code 0 (256-byte
       buffers), and fill slot 0 with address A. Send a 300-byte packet to
       ``q``. While it pauses, configure ``q`` with generation 2 and fill
       slot 0 with address B.
     - The packet ends after its writes into A, with ``hw_eop`` and
       ``hw_error``, and ``st_drop_count`` increments. The next packet of
       ``q`` is written into B.
   * - notice after a short request
     - top
     - Configure the ring of ``q``, enable it and post 1 descriptor. Return
       the completion, then send a packet of two buffers to ``q``.
     - The slice receives a ring-empty notice for slot 1 with no report of
       ``q`` before it, and the packet is cut short after its first buffer
       without a pause.
   * - generation reused
     - top
     - Enable ``q``, post 3 descriptors and return the read of the first
       two. Send a packet to ``q`` and hold the completion of the read that
       follows. Send 16 ring configurations of ``q``, each with an enable,
       post 1 descriptor on the last ring, then return the held completion
       before the new one.
     - The new read carries another generation than the held one, the held
       completion is dropped, and the next packet of ``q`` is written into
       the last ring's first buffer.
   * - generation at its limit
     - top
     - As above, but post 1 descriptor after each of 20 ring configurations
       and enables of ``q`` and hold every read. When no read comes within
       300 cycles of a round, return every held completion, newest first.
     - No read carries the generation of a held one. Only the fifteenth
       round waits, with 15 reads held, and its read follows the returned
       completions. The next packet of ``q`` is written into the last
       ring's first buffer.
   * - next slot after an enable
     - top
     - Enable ``q`` and post 1 descriptor. Disable and enable ``q``, then
       post a second descriptor.
     - The second request's ``dr_tag`` names slot 0, and the next packet of
       ``q`` is written into the buffer of ring entry 1.
   * - take two cycles after a fill
     - slice
     - Enable ``q``. Send a fill of slot 0 and the first beat of a packet for
       ``q`` with the beat 4 cycles before to 4 cycles after the fill (one
       run per offset), and repeat with two minimum-size packets to ``q``
       two transfers apart on a full cache.
     - Every packet is written into its own buffer, and no fill is lost.

Where a bench checks the protocol all along, the model's checks carry over
as assertions:

- a fill of the current generation never finds its slot ``CACHED`` or its
  queue disabled
- a ring-empty notice never names a ``CACHED`` slot
- descriptors requested for a queue since its last enable never exceed D
  plus the buffers that packets took from that ring since then

Left out
--------

- descriptor words, buffer sizes, packet lengths and host writes, since a
  packet is a run of buffer takes
- the host's ring, so the model does not check when software may rewrite a
  ring entry, only that the ring does not overflow
- more than one slice, and the order between slices on the fill path
- the timing of the top's ring-index read-modify-write, since reports, looks,
  configurations and doorbells are each one step on their row
- the look map, its scan and the ring index's choice among ops, since a
  look may be taken in any state after it is asked for. The model says
  nothing of how long a look takes, and neither the missing bound under
  load of releases 1.0 and 1.0.1 nor the arbitration planned for release
  1.1 (*Look latency*) changes a rule of it
- a request FIFO apart from the host's tags, and a fill path longer than 3
  entries
- BIST, its sweep, ``trst_n`` and the test access port, so the report
  registers kept open in BIST's quiet state and the reports dropped by the
  slice's sweep are covered by testbench cases only
- the report channel's order (the slice's report and spare registers and
  the top's report stage), since a report is one step taken from the
  slice's state, and the slice's report scan order
- the ring index's retry of a held op after any flush report of its slice,
  since the model applies a held packet as soon as its window closes
- the ring index's count of generations held, the read epoch and drains,
  since the software actor keeps to what they give
- completions whose count differs from the request's, which the interface
  leaves undefined
- two queues beyond 16 steps
- in the pipeline model, the size code, values of queues other than the one
  followed, the descriptor macro and how a paused take is retried

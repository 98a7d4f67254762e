Reference model
===============

The reference model is an executable copy of the behaviour given in the
Aspiring-RXP interface specification. It is written in Python 3.11 with the
standard library only, and it works transaction by transaction. A fill-port
operation, a packet or a configuration packet goes in, and the model returns
the host writes, fills, notices and descriptor requests that the
specification asks for. Cycle timing is not modelled.

The model lives in ``model/rxp_model.py``, and the vector format and replay
in ``model/slice_vectors.py``. Its tests are in
``tests/test_model.py`` and run with::

    python3 -m pytest tests/test_model.py

Slice
-----

``Slice`` holds the state of the 512 local queues of one slice: enable bit,
generation, size code, head slot, ``D`` slots (``CACHED``, ``AWAIT`` or
``EMPTY`` with their descriptors) and the pending consumption count. It also
holds ``st_drop_count``.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``Slice(d)``
     - every queue disabled, generation 0, slots ``EMPTY``, as after the clearing sweep
   * - ``apply(FillOp)``
     - applies a fill, ring-empty notice or configuration, then resumes a waiting packet and returns its writes
   * - ``packet(queue, length, seed)``
     - returns the packet's host writes, or nothing if it was dropped or waits
   * - ``last_outcome``
     - ``WRITTEN``, ``CUT_SHORT``, ``DROPPED`` or ``WAITING``
   * - ``reports()``, ``take_report(queue)``
     - pending counts, cleared as they are taken

A packet takes whole buffers in ring order, as the specification's sections
Buffers and Queue state in a slice describe. Each buffer is cut into host
writes at every 64-byte line of the host address, so a 4 KB page boundary
ends a write as well. The end of a buffer always ends a write, even when the
next buffer continues in the same line. A ``Write`` carries the local queue,
line address, first and last offset, ``sop``, ``eop``, ``error``, the packet
byte offset of its first valid byte and the packet's seed. ``Write.data()``
gives the payload bytes, where byte ``i`` of a packet is ``(seed + i) mod 256``.

A pause is modelled as a waiting packet. The packet stays in the slice until
a later fill-port operation turns the slot it needs to ``CACHED`` or
``EMPTY``, and a second packet is refused while it waits.

Top
---

``Top`` holds the ring index of all 2,048 queues: base, ring code, size code,
producer, fetch and credit indices, next slot, generation, ``read_issued``
and enable bit. Indices count modulo 65,536. ``Top`` takes ``D`` of 1 or 2
only, because the tag has one bit each for the count less one and the first
slot. ``Slice`` still takes 1 to 4.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``config(cp_data)``
     - applies a ring, enable or doorbell packet and returns the configurations, notices and requests it creates, in order
   * - ``report(queue, count)``
     - adds the count to ``credit`` and returns what the look that follows creates
   * - ``look(queue)``
     - one look: a ``Request``, a ring-empty ``FillOp`` or ``None``
   * - ``complete(tag, descriptors)``
     - one fill for each slot of the request, with the count and first slot from the tag, slot ``(first_slot + k) mod D``
   * - ``ring_packet``, ``enable_packet``, ``doorbell_packet``
     - build ``cp_data`` with the field layout of the section Configuration packets

Every ``FillOp`` made by the top names its slice and the local queue. A
``Request`` gives the global queue, address, count, generation and first
slot, and its ``tag`` follows the layout of ``dr_tag``:
``{queue[10:0], generation[3:0], count - 1, first_slot[0]}``.

A request sets ``read_issued``. A ring packet, or an enable packet that turns
the queue off, moves the generation on by one only when ``read_issued`` is
set, and clears it. Otherwise the generation stays, since no read carries it.
The first ring packet after reset therefore leaves generation 0.

A completion fills exactly the slots that its request covered, whatever the
number of descriptors that the host returned. Descriptor ``k`` goes to slot
``(first_slot + k) mod D``, and a lane beyond the request is ignored.

``System`` joins one ``Top``, four slices and a host memory for the rings.
It returns every pending report at once and answers requests in order, so
that the tests can follow a packet through a whole round trip. With
``hold_completions`` set, requests wait until a test answers them with
``complete(request, lanes)``, where ``lanes`` can be fewer than the request's
count.

Choices of the model
--------------------

The specification leaves some orders free. The model fixes them as follows,
and a testbench that compares against it must allow the other orders.

- A look is made as soon as its cause is applied. The look that follows a
  request cut at the ring end, or one that left ``fetch`` below both limits,
  is made straight after it.
- A disabled queue gets no ring-empty notice, because its slots are already
  ``EMPTY`` and a notice would change nothing.
- The top passes a completion on with the generation of its tag, and the
  slice drops it if the generation is stale.
- Reports are taken in queue order. The hardware may send them in any order.
- A fill or notice for a slot at or above ``D`` is refused with an error.
- The pending count is not limited to the width of ``qr_count``. Through the
  top it never exceeds ``D``.
- A slot whose lane the host left out is filled with address 0
  (``UNFILLED_LANE``). The RTL's address is undefined, so a testbench must
  not compare the writes into that buffer.

The model leaves out the payload beats and the ``pl_ready`` and ``hw_ready``
handshakes, the report port's timing, the 8-cycle window in which a fill and
a packet may be applied in either order, resets after the start, BIST and its
sweep, scan, the clock control and the TAP.

The model also leaves out the top's count of generations held and the drain
of reads at a count of 15. Its host answers every request in the next settle
unless a test holds completions, and no test keeps reads of one queue out
across 15 moves of its generation. A test that did would see the model give
a new read a generation that a held read still carries, where the top would
refuse the request and drain.

Slice vectors
-------------

The slice testbench replays a fixed scenario that the model writes. The
vectors are made for ``D`` = 2 by::

    python3 scripts/gen_slice_vectors.py
    python3 scripts/gen_slice_vectors.py --check

The second form compares the committed files with a fresh run and fails if
they differ. The files are in ``tests/cases/slice_vectors/``. Both ``.hex``
files start with a comment line, then a word that holds the number of
entries that follow. Each entry is one 128-bit word in hex.

.. list-table:: ``ops.hex``
   :header-rows: 1

   * - Kind in [127:124]
     - Fields
   * - 1 fill-port operation
     - [123:122] ``fl_op``, [121:113] ``fl_queue``, [112:111] ``fl_slot``, [110:107] ``fl_gen``, [63:0] ``fl_data``
   * - 2 packet
     - [121:113] queue, [112:99] length in bytes, [31:0] seed
   * - 3 wait
     - [31:0] idle cycles after every earlier operation was taken and the slice is idle

.. list-table:: ``writes.hex``
   :header-rows: 1

   * - Bits
     - Field
   * - [127:119]
     - local queue
   * - [118:61]
     - line address
   * - [60:55], [54:49]
     - first and last valid byte offset
   * - [48], [47], [46]
     - ``sop``, ``eop``, ``error``
   * - [45:32]
     - packet byte offset of the write's first valid byte
   * - [31:0]
     - seed of the packet, so that the data can be checked from the write alone

``expected.txt`` gives the final ``st_drop_count`` and the ``D`` that the
vectors assume. Operations are offered in file order, each as soon as the
previous one was taken.

The scenario is ordered so that no outcome depends on timing. A wait of 16
cycles separates every fill-port operation on a queue from every packet on
that queue, in both directions. Fills to other queues do go between packets,
including queues of the same state row and descriptor macro. No packet
pauses, because no top answers in that run. The replay in
``tests/test_model.py`` holds the committed files to these rules and to the
model's writes, and it fails on a missing wait or a changed word.

.. list-table:: Scenario contents (seed 4099)
   :header-rows: 1

   * - Item
     - Count
   * - operations (fill port, packets, waits)
     - 525 (373, 124, 28)
   * - host writes
     - 1,051
   * - packets written, cut short
     - 92, 6
   * - packets dropped, queue disabled or head slot ``EMPTY``
     - 18, 8
   * - packets written into two or more buffers
     - 15
   * - configurations, with a generation change
     - 52, 49
   * - stale fills, fills to a ``CACHED`` slot
     - 39, 31
   * - ring-empty notices, of which wrap past slot ``D - 1``
     - 50, 38
   * - final ``st_drop_count``
     - 32

Every size code from 0 to 7 has at least three packets written. Descriptors
lie at odd byte offsets, on line boundaries, up to 192 bytes short of a page
end and with bit 63 set. Packet lengths run from 64 to 9,000 bytes.

Derived rates
-------------

The figures below come from::

    python3 scripts/derive_rates.py

which runs for about two and a half minutes. It simulates the four slices
and the top cycle by cycle with ``D`` = 2, one offered beat a cycle on each
stream, queues chosen at random over 512, every ring well stocked and the
host always ready. Every queue starts with its slots ``CACHED``. Each figure
is taken over 100,000 cycles after 10,000 cycles of warm-up, for five seeds.

The top is simulated as built in release 1.0.1:

- Each slice sends at most one report a cycle, which reaches its ring index
  4 cycles later. The top holds two reports of a slice, and the slice's
  pending counts merge while those wait.
- Each slice's ring index starts an op at most every second cycle and never
  while an op is in S3. An op waits while its row is in S2, and a report and
  a look take turns when both could go.
- A look, and a report that finds the slice's request-queue entry free,
  reserve that entry when they issue. The entry is free again the cycle after
  the read port takes the request, or after S3 if no request was made. A
  report without the entry only adds its count to the credit, and its queue
  then wants a look.
- A row with a queue that wants a look goes into the slice's look map of four
  rows at S4. A row that finds the map full is left to the scan, which starts
  once the map is empty, looks at the first queue of each of the 256 rows in
  turn and moves only while the map is empty.
- The read port takes one request a cycle from the slices in turn, and the
  host answers 256 cycles later.
- Completions arrive one a cycle and pass the completion stage as
  *Aspiring-RXP specification* describes it. A completion goes straight to a
  free fill port, or else into the shared single-port buffer, and a read of
  that buffer for a free fill port wins the macro. Each fill port gives out
  one descriptor a transfer into the slice's two-entry fill buffer.
- A fill is applied in a cycle in which the slice neither takes a buffer nor
  retries a paused take. A paused take is retried one cycle in three.

Configuration packets, ring-empty notices and requests cut at the ring end
are left out, because the simulated traffic makes none.

``--scheduler ideal`` puts back the scheduler that an earlier version of
this section assumed. Every report makes its request in the same update,
queued requests have no limit, and a fill lands a fixed 12 cycles after its
completion. ``--request-depth`` and ``--look-rows`` change the two sizes,
and ``--minsize`` runs the minimum-size case alone and prints its counts.

Smallest buffer size
~~~~~~~~~~~~~~~~~~~~

With lengths uniform from 64 to 1,518 bytes a packet is 25.2 beats on
average, so about 11 packets arrive in a round trip of 272 cycles.

- A packet that needs more than ``D`` buffers takes both cached ones and then
  waits on the slot that it has just emptied, for a whole round trip. This
  happens at any buffer under 759 bytes, which rules out size codes 0 and 1.
- At 1 KB (code 2) a third of the packets take both slots, and the next
  packet to that queue within a round trip pauses. About 2% of packets find
  their queue visited that recently, and each pause costs about half a round
  trip, which is five packets' worth of beats.
- At 2 KB (code 3) every packet takes one buffer. A pause then needs three
  packets to one queue within a round trip, which is about two packets in
  10,000.

.. list-table::
   :header-rows: 1

   * - Size code
     - Buffer (bytes)
     - Most buffers a packet
     - Lowest slice (Gb/s)
     - Lowest in all (Gb/s)
   * - 0
     - 256
     - 6
     - 21.3
     - 87.3
   * - 1
     - 512
     - 3
     - 57.3
     - 235.1
   * - 2
     - 1,024
     - 2
     - 238.2
     - 967.0
   * - 3
     - 2,048
     - 1
     - 255.1
     - 1,022.7
   * - 4
     - 4,096
     - 1
     - 255.1
     - 1,022.7

The smallest size code that keeps line rate at ``D`` = 2 is therefore 3
(2 KB). A larger buffer gains nothing, because every packet already fits in
one. Only a larger ``D`` removes the remaining pauses.

Minimum-size packets
~~~~~~~~~~~~~~~~~~~~

A 64-byte packet is two beats and consumes one descriptor, so line rate
needs 0.5 descriptors a cycle in each slice and 2 in all. At random over 512
queues a report nearly always carries a count of one, so each descriptor
costs one request. The supply limits are:

- one request a cycle for four slices, 0.25 a cycle a slice,
- one request-queue entry a slice. A look holds it from its issue until the
  read port takes the request 4 cycles later, and it is free from the fifth.
  Under load a report issues in between and its S3 takes that cycle, so a
  slice makes at most one request every 6 cycles. This is 0.67 requests a
  cycle in all and, at one descriptor a request, 341 Gb/s,
- one ring-index op every two cycles. A report that finds the entry held
  needs a look of its own, so each descriptor then costs two ops,
- the completion stage, whose single-port buffer passes at most one
  completion every two cycles and takes every completion that finds its fill
  port busy,
- one fill in each free state-pipeline cycle.

The request-queue entry is the bound, and the look map lowers the rate
further. Nearly every report finds the entry held by a look, so nearly every
request comes from a look of its own. The look map of four rows then
overflows, and the scan runs without a break. Its looks hold the entry as
well, although 86% of them find nothing to fetch. A queue left to the scan
waits about 960 cycles for its look, and a packet that meets one of its
``AWAIT`` slots pauses its stream for that long.

The model's simulation gives 53.1 Gb/s a slice on average (lowest slice
50.7) and 212.5 Gb/s in all (lowest 209.1), within the range that the top
bench gives for the same workload (*Aspiring-RXP specification*, section
"Latency and throughput", which holds the block's minimum-size rate). With
``--scheduler ideal`` the simulation gives 499.9 Gb/s, with the request port
as the bound at 512 Gb/s. That scheduler is not the one built, so it is not
the rate to expect.

The top bench's run was traced with ``make trace-minsize`` on the RTL and
bench of commit ``7732f27``. The make target builds the bench in Verilator
with the trace module of ``tests/trace`` bound into the top and runs
``+test=minsize +seed=1 +trace_window=59472:63472 +period_ns=1``, which is
the run's own measurement window. The trace's rate, 215.168 Gb/s, is the
run's figure, and ``make trace-minsize-sim`` gives the same counts in the
four-state simulator. The model's columns come from
``python3 scripts/derive_rates.py --minsize`` and its ``--scheduler ideal``
form, over the 100,000 cycles of seed 1.

The bench's set-up now sends every ring packet before its enable, which
moves the run's window to cycles 29,779 to 33,779 (the default of ``make
trace-minsize``). In that window 12,253 of the 16,000 stream cycles are
paused on ``AWAIT`` slots (77% as before), and the tables below stay those
of commit ``7732f27``.

Each cycle of a stream either takes a beat or is held. A held cycle in which
the stream is paused on an ``AWAIT`` slot is charged to the place of the
descriptor that the slot waits for.

.. list-table:: Cycles of the four streams (top bench: 16,000)
   :header-rows: 1

   * - Cause
     - Top bench (cycles)
     - Top bench
     - Model as built
     - Model, ideal scheduler
   * - beat taken
     - 3,362
     - 21.0%
     - 20.4%
     - 48.7%
   * - paused, report still in the slice
     - 173
     - 1.1%
     - 0
     - 0
   * - paused, report waiting in the top
     - 16
     - 0.1%
     - 0
     - 0
   * - paused, look waiting with its row in the look map
     - 191
     - 1.2%
     - 0.7%
     -
   * - paused, look waiting for the scan
     - 6,834
     - 42.7%
     - 42.5%
     -
   * - paused, request queued or in the read port
     - 34
     - 0.2%
     - 0.1%
     - 2.6%
   * - paused, host round trip (256 cycles)
     - 4,911
     - 30.7%
     - 35.4%
     - 44.2%
   * - paused, completion stream held
     - 0
     - 0
     - 0.3%
     - 0.6%
   * - paused, completion stage and fill port
     - 39
     - 0.2%
     - 0.6%
     - 3.9%
   * - paused, slice retry after the fill
     - 149
     - 0.9%
     -
     -
   * - held otherwise, not split further
     - 291
     - 1.8%
     - 0
     - 0

The ring index of each slice can start an op in every second cycle, which
gives 2,000 op slots a slice in the window.

.. list-table:: Ring-index ops, the request port and looks (top bench: 8,000 op slots, 4,000 cycles)
   :header-rows: 1

   * - Item
     - Top bench
     - Top bench
     - Model as built
     - Model, ideal scheduler
   * - report with its request
     - 9
     - 0.1% of slots
     - 0.1%
     - 48.7%
   * - report alone, request entry held
     - 1,655
     - 20.7% of slots
     - 19.7%
     -
   * - look from the look map
     - 1,253
     - 15.7% of slots
     - 15.1%
     -
   * - look from the scan
     - 2,101
     - 26.3% of slots
     - 27.2%
     -
   * - of which found nothing to fetch
     - 1,797
     - 22.5% of slots
     - 23.8%
     -
   * - slot without an op
     - 2,982
     - 37.3% of slots
     - 37.9%
     - 51.3%
   * - request port busy
     - 1,565
     - 39.1% of cycles
     - 37.1%
     - 97.3%
   * - looks made, with their rows left to the scan
     - 1,557, 741
     -
     - 36,843, 17,118
     -
   * - mean wait of a look left to the scan, of the others (cycles)
     - 963, 24
     -
     - 930, 24
     -
   * - scan busy, one pass (cycles)
     - 99.9%, 1,780
     -
     - 99.5%, 1,870
     -

In the top bench's window, every free ring-index cycle without an op but 9
had a look waiting for the request-queue entry. The look map was full in 24%
of the cycles and overflowed 821 times, and 173 queues in all wanted a look on
average (at most 111 in one slice).

.. list-table:: Pauses on an ``AWAIT`` slot, by length (cycles)
   :header-rows: 1

   * - Length
     - Top bench, 4,000 cycles
     - Model as built, 100,000 cycles
     - Model, ideal scheduler, 100,000 cycles
   * - 0 to 63
     - 1
     - 57
     - 363
   * - 64 to 255
     - 4
     - 238
     - 772
   * - 256 to 511
     - 4
     - 170
     - 243
   * - 512 to 1,023
     - 7
     - 135
     - 0
   * - 1,024 to 2,047
     - 4
     - 91
     - 0
   * - mean (cycles)
     - 663
     - 460
     - 149

Streams are paused in 77% of their cycles in the top bench and 80% in the
model as built, against 51% with the ideal scheduler. The difference lies
in the looks. 55% of the paused cycles wait for a look of a row that the
look map could not hold, and every look, whether it finds work or not, holds
the one request-queue entry of its slice. With the ideal scheduler the
streams wait almost only for the host round trip.

To size each cause, copies of the RTL of commit ``7732f27`` were changed
outside the project and the top bench's ``minsize`` run was made on them
with ``+warm=10000 +window=20000``. The model ran the same sizes. The
as-built row is that commit's. The block's minimum-size rate, over
100,000-cycle windows, is in *Aspiring-RXP specification*, section "Latency
and throughput".

.. list-table:: Minimum-size rate with other sizes (Gb/s in all)
   :header-rows: 1

   * - Look-map rows, request-queue entries a slice
     - Top bench, seeds 1, 2, 3
     - Model, mean of five seeds
   * - 4, 1 (as built)
     - 213.8, 210.3, 217.2
     - 212.5
   * - 256, 1 (the scan never runs)
     - 346.9, 345.9, 345.2
     - 347.8
   * - 4, 2
     - 286.5, 257.9, 296.9
     - 280.3
   * - 4, 4
     - 219.0, 209.5, 194.8
     - 270.8
   * - 256, 4
     - 219.0, 209.5, 194.8
     - 270.8
   * - ideal scheduler
     -
     - 499.9

Of the 285 Gb/s between the ideal scheduler and the top bench's figure,
looks that wait for the scan account for about 130 Gb/s, 46%. With a look
map that never overflows the rate rises to 346 Gb/s, and the looks still
wait 220 cycles on average in the model, because the request-queue entry
drains the map at one look every 6 cycles. The other 54% is that entry. A
deeper request queue removes it, but then requests of one slice follow each
other, their completions meet a busy fill port and go through the stage's
buffer, and the completion stream is held in about half of the cycles. At
two entries the stage is the bound at about 280 Gb/s. At four the top
bench gave less than as built, which the model does not reproduce, so its
completion stage is not exact for that case.

Release 1.1 replaces the four-row map and its scan with a want bit for each
of the 256 rows, picked in turn, and bounds each class of the ring index's
issue (*Look latency (release 1.1)*). On its patch the top bench's
``minsize`` run gives 344.9, 341.5 and 341.6 Gb/s with ``+warm=10000
+window=20000`` at seeds 1 to 3, above the released rate at the same seeds,
close to the 346 Gb/s of the copy with a 256-row map above, where the
request-queue entry was the main bound. The model still simulates release
1.0.1's ring index and look map. ``--look-rows 256`` comes nearest to
release 1.1, but it keeps the released issue rules and takes rows in the
order in which they were written, so it does not model that release.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

Throughput counts accepted beats of packets that were not dropped, at 256
bits a beat. If nothing pauses this is 256 Gb/s a slice. Counted in bytes the
same run would give 251.1 Gb/s, because the last beat of a packet is only
partly used.

At size code 3 and ``D`` = 2 the model gives 255.8 Gb/s a slice on average
and 1,023.2 Gb/s in all. The lowest slice over its five runs was 255.1 Gb/s
and the lowest total 1,022.7 Gb/s. The targets, and the benches' figures
for each slice and in all, are in *Aspiring-RXP specification*, section
"Latency and throughput". The margin at one slice is small. With a 48-cycle
path one slice of one run fell to 254.8 Gb/s, and with ``D`` = 3 every run
gave 256.0 Gb/s. The figure also assumes that every queue's slots are filled
before the measurement window opens.

Findings
--------

Two hazards of an earlier version of the specification were found with the
model, and the specification now removes both.

- A queue disabled and enabled again without a ring packet kept its next slot
  at the top while the slice returned its head to slot 0. With the next slot
  at 1, slot 0 was covered by no request or notice, and the slice's stream
  stopped until the next doorbell. An enable now clears the next slot.
  ``test_reenable_after_odd_fetch_does_not_stall`` follows this case.
- A consumption report still on its way when an enable set the credit to
  ``fetch + D`` added to the new credit, so the top fetched more than ``D``
  descriptors and the extra fills were dropped at the slice. Reports now
  carry ``qr_flush`` after a configuration, and the top ignores a queue's
  reports until that one arrives.
  ``test_report_of_old_configuration_is_ignored`` follows this case.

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
producer, fetch and credit indices, next slot, generation and enable bit.
Indices count modulo 65,536.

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
   * - ``complete(tag, count, descriptors)``
     - the fills of a completion, one per descriptor, slot ``(first_slot + k) mod D``
   * - ``ring_packet``, ``enable_packet``, ``doorbell_packet``
     - build ``cp_data`` with the field layout of the section Configuration packets

Every ``FillOp`` made by the top names its slice and the local queue. A
``Request`` gives the global queue, address, count, generation and first
slot, and its ``tag`` follows the layout of ``dr_tag``.

``System`` joins one ``Top``, four slices and a host memory for the rings.
It returns every pending report at once and answers requests in order, so
that the tests can follow a packet through a whole round trip.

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

The model leaves out the payload beats and the ``pl_ready`` and ``hw_ready``
handshakes, the report port's timing, the 8-cycle window in which a fill and
a packet may be applied in either order, resets after the start, BIST and its
sweep, scan, the clock control and the TAP.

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

The three figures below come from::

    python3 scripts/derive_rates.py

which runs for about half a minute. It simulates the four slices cycle by
cycle with ``D`` = 2, one offered beat a cycle on each stream, queues chosen
at random over 512, every ring well stocked and the host always ready. A
completion returns 256 cycles after its request, and the report, request and
fill path adds 16 cycles. Each slice sends one report a cycle, each slice's
ring index handles one report every two cycles, one request a cycle is
issued for all four slices, and a fill is applied only in a cycle in which
the slice takes no buffer. Every queue starts with its slots ``CACHED``.
Each figure is taken over 100,000 cycles, for five seeds.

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
     - 21.4
     - 87.2
   * - 1
     - 512
     - 3
     - 55.3
     - 234.2
   * - 2
     - 1,024
     - 2
     - 239.6
     - 969.4
   * - 3
     - 2,048
     - 1
     - 255.2
     - 1,022.7
   * - 4
     - 4,096
     - 1
     - 255.2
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

- one request a cycle for four slices, 0.25 descriptors a cycle a slice,
- one ring-index read-modify-write every two cycles, 0.5 a cycle a slice if
  a report and its request share one update (0.25 if they take one each),
- one fill in each free state-pipeline cycle, at most 0.5 a cycle when
  packets arrive every two cycles.

The request port is the bound. At 0.25 packets a cycle a slice takes 0.5
beats a cycle, which is 128 Gb/s a slice and 512 Gb/s in all. The simulation
gives 125.1 Gb/s a slice on average (lowest slice 120.2) and 500.3 Gb/s in
all. The request port was idle in about 2% of the cycles, because a stream
that waits on a slot consumes nothing and at times no request is ready.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

Throughput counts accepted beats of packets that were not dropped, at 256
bits a beat. If nothing pauses this is 256 Gb/s a slice. Counted in bytes the
same run would give 251.1 Gb/s, because the last beat of a packet is only
partly used.

At size code 3 and ``D`` = 2 we expect 255.8 Gb/s a slice on average and
1,023.2 Gb/s in all. The lowest slice over the five runs was 255.2 Gb/s and
the lowest total 1,022.7 Gb/s. These meet the limits of 255 Gb/s a slice and
1,020 Gb/s in all, but the margin at one slice is small. With a 48-cycle
path one slice of one run fell to 254.4 Gb/s, and with ``D`` = 3 every run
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

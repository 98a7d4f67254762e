Look latency (release 1.1)
==========================

Release 1.1 replaces the look map of each slice and changes how its ring
index takes the map's picks, as an ECO on the routed top. The slices and
every other unit stay as released. With the change a queue that wants a
look gets it within a stated number of cycles under any load of looks,
reports and configuration ops. The number is larger than the 2,048 cycles
that release 1.0.1 gives for a quiet block, and we show below why no change
of the look map and its arbitration can give 2,048 under load. The
statement of the bound is in *Aspiring-RXP interface*, section "Descriptor
rings at the top". The RTL change is ``eco/rtl.patch``, which ``make
eco-sources`` applies to a copy of the released RTL, and ``make eco`` puts
it into the routed top (see "ECO"). An earlier draft of
this change kept the scan and took every second pick from it, and we call
it the draft below.

How a queue gets its look
-------------------------

The want of a queue is a bit of its ring-index entry (``want_look``). These
ops set it at their S3, which is the asking event from which we count:

.. list-table::
   :header-rows: 1

   * - Asking op
     - Condition
   * - report
     - applied without the slice's request entry, so the report could not
       look at its queue in the same op
   * - doorbell
     - the queue is enabled
   * - enable
     - the queue is turned on
   * - look
     - its request leaves ``fetch`` below ``credit``

A report that issues with the request entry looks at its own queue in the
same op and waits for nothing. Every other want goes through the look map.

At S4 every op whose row still has a wanting queue writes the row into the
slice's look map, naming the queue to look at. The map holds one want bit
and one named queue for each of the 256 rows of the slice. A write to a row
whose bit is clear sets the bit and stores the named queue. A write to a row
whose bit is set changes nothing, so the name comes from the first write.
The map cannot overflow and has no scan.

The map offers one pick, a row and its named queue. The pick is the first
wanting row after the row of the last take, wrapping past row 255, so the
taken row comes last. It is registered and found from the want bits, so it
shows the writes of up to two cycles earlier. Once offered it stays until
the ring index takes it as a look op, even when a row between the last take
and the pick sets its bit in the meantime. The taken row's bit is cleared in
the next cycle. A pick is offered again exactly 2 cycles after a take while
another row wants a look, and 2 cycles after the write that sets a bit in an
empty map.

The ring index starts an op in a cycle in which neither S1 nor S3 holds one,
so at most every second cycle, and an op waits while its row is in S2. A
look reserves the slice's one request entry and one of its two item places
when it issues. The request entry is free again the cycle after the read
port takes the request, which is 5 cycles after the issue when the port is
free and 8 when the other three slices are served first. A look that makes
no request frees it after S3. A configuration op reserves an item place
only. The item places hold ring-empty notices and configurations until the
fill port takes them.

Release 1.1 changes three rules of the ring index, and the rest stays as
released:

- When both queues of a row want a look, the S4 write names the queue other
  than the op's. The released write names the first queue.
- A report reserves the request entry only while the map offers no pick.
- An op that was offered in a free issue cycle and did not issue, for
  whatever reason, sets the missed flag of its class. The three classes
  are configuration ops, reports and looks. When no class holds and a
  missed flag is set, the first class with its flag set becomes the holder,
  in the order configuration op, report, look, starting after the class
  that held last. While a class holds, no other class issues, so no other
  class reserves the request entry or an item place. The holder issues in
  the first free cycle in which its row is not in S2 and its resources are
  free, and that issue clears its flag and the holder. A holder whose class
  has nothing pending any more is released. A look has nothing pending
  while the ring index's issue is disabled (BIST), so a look holder is
  released then. Otherwise it would hold configuration ops back while BIST
  waits for an empty completion stream.

An op is offered when it is pending and its own resources are there:

.. list-table::
   :header-rows: 1

   * - Class
     - Offered in a free issue cycle when
   * - configuration op
     - it is pending (``cfg_pending``, so no earlier configuration op is
       in flight) and an item place is free
   * - report
     - it is valid
   * - look
     - the map offers a pick, the request entry is free and an item place
       is free

A row in S2 does not stop an op from being offered, so an op that waits for
its row sets its flag. With no holder a configuration op goes first, and
reports and looks take turns when both can go (``prefer_look``). An op that
misses a free cycle therefore waits for at most one turn of each of the two
other classes.

.. list-table:: New registers of the ring index, each slice
   :header-rows: 1

   * - Register
     - Bits
     - Holds
   * - ``cfg_missed``
     - 1
     - the configuration op at the head was offered and did not issue
   * - ``report_missed``
     - 1
     - the report at the head was offered and did not issue
   * - ``look_missed``
     - 1
     - the pick was offered and not taken
   * - ``holder``
     - 2
     - no class, or the class that holds the issue
   * - ``last_holder``
     - 2
     - the class that held last, where the next search for a holder starts

Each is a plain register on ``clk`` with the synchronous reset of the unit's
other control registers and no clock gate, so the scan flow swaps it like
the rest.

.. list-table:: Registers of the look map, each slice
   :header-rows: 1

   * - Register
     - Bits
     - Holds
   * - ``wanted``
     - 256
     - a want bit for each row
   * - ``halves``
     - 256
     - the named queue of each row, loaded while the row wants nothing
   * - ``summary``
     - 16
     - a row of the group of 16 wants a look
   * - ``last_row``, ``from_group``, ``from_low``
     - 8, 16, 16
     - the row of the last take, also as thermometers of groups and rows
   * - ``pick_row``, ``pick_ready``, ``taken``
     - 8, 1, 1
     - the registered pick, and a take in the cycle before

The map has no clock gates, and each of its 578 flops is a plain flop on
``clk``. ``pick_row`` loads only while no pick is offered, through a mux on
its input, so it is a load-enable flop without a gate. The map runs on the
datapath reset, which is held through BIST. The reset clears every want bit
and ``pick_ready`` and sets the last row to 255, so row 0 comes first. As in
the released map, no pick is offered until the clearing sweep has ended.

Op rate and load
----------------

Each slice has one op slot every second cycle, 0.5 a cycle. The ops of
slice 0 were counted with the released RTL in the measurement windows of the top
bench's ``peak`` and ``minsize`` runs at their defaults, with a probe bound
into the ring index of the top bench (seed 1).

.. list-table::
   :header-rows: 1

   * - Ops of slice 0
     - ``peak`` window, 1,800 cycles
     - ``minsize`` window, 4,000 cycles
   * - op slots
     - 900
     - 2,000
   * - reports without the request entry
     - 594
     - 405
   * - reports with the request entry
     - 2
     - 2
   * - looks that made a request
     - 296
     - 411
   * - looks at a queue that no longer wanted one
     - 0
     - 423
   * - slots used
     - 99%
     - 62%
   * - cycles a request
     - 6.1
     - 9.7

At the functional peak a slice consumes 0.5 descriptors a cycle, and each
consumption makes a report and needs a request. The request entry lets a
slice make one request every 5 cycles at best, so looks can follow at most
40% of the consumption and queue up behind it. Up to 270 queues of one slice
wanted a look at once in the ``peak`` run. In the ``minsize`` run half of
the looks found a queue that wanted nothing, nearly all of them the released
scan's.

Why 2,048 cycles cannot be given
--------------------------------

Two looks of one slice that both make a request are at least 5 cycles
apart, because the second needs the request entry that the first holds
until the read port takes its request. If 511 other queues of a slice wait
with a request to make when a queue asks, the last of the 512 to be looked
at waits at least 511 x 5 = 2,555 cycles, whatever the order of the looks.

Such a backlog is reachable. Doorbells to queues with posted descriptors
issue every 4 cycles ahead of everything else, and reports take every
second remaining slot, so wants arrive at 3 in 8 cycles while looks with a
request come at most 1 in 5 (1 in 8 under that load). The peak window alone
left 270 waiting in one slice. The request entry and the read port lie
outside the look map and its arbitration, so we give the bound that the look
map and its arbitration reach instead.

Bound from the asking op
------------------------

We count from the asking op's S3 to the S3 of the queue's look. These cycles
are not counted:

- cycles in which ``dr_ready`` holds a request back while ``dr_valid`` is
  high
- cycles in which neither item place of the slice is free because the fill
  port has not taken the items in them
- BIST

The bound counts picks. Let row r hold the asking queue q and its
neighbour q'. The asking op writes r at its S4, one cycle after its S3. If
q' also wants a look, or r's bit was already set by a write that named q',
the first look at r is at q'. Its S4 write then names q, which is the
other queue, so the second look at r is at q. Each take moves the pointer
past the taken row, so r is reached again within one round of 256 rows.
A pick shown before r's bit reached it can be taken and send the pointer
past r, which adds one take. Takes before the queue's look, with its own,
are therefore at most 257 + 256 = 513.

The time between two takes comes from an exhaustive search of the ring
index's issue logic, ``scripts/pick_interval.py --arbitration 1.1``. It
tries every timing of reports and configuration ops, with any of them on
the picked row, every outcome of an op (a request, a notice, a
configuration item or nothing), 0 to 3 cycles of read-port wait and any
number of stalled port cycles, and a fill port that may take items at any
time or hold them. A pick is offered 2 cycles after a take, or at any
later cycle after a spell with no wanting row, and stays until it is taken.
The search counts only the cycles that the bound counts, for reports and
configuration ops as well, because a look that holds keeps them waiting
while it waits for its item place or the request entry. It prints
"unbounded" where the issue logic can loop without a take. Its counts
include both the cycle an op is offered and the cycle it is taken.

.. list-table:: Release 1.1 arbitration, search results
   :header-rows: 1

   * - Load
     - Take to take
     - Pick offered to taken
     - Report offered to issued
     - Configuration op offered to issued
   * - looks alone
     - 8
     - 9
     - none offered
     - none offered
   * - looks and reports
     - 15
     - 16
     - 8
     - none offered
   * - looks, reports and configuration ops
     - 22
     - 23
     - 14
     - 19

Two terms are not a take-to-take interval. The first take after the write
of r can follow a spell in which the map was empty, and then comes within
the pick delay of 2 cycles and the longest wait of an offered pick, 22
cycles. The take after the first look at r can follow such a spell too,
because r's own bit is clear until that look writes r at its S4, 4 cycles
after its take. Under the full load the terms are these:

.. list-table:: Worst-case terms, looks, reports and configuration ops
   :header-rows: 1

   * - Term
     - Cycles
   * - asking op's S3 to the write of r at S4
     - 1
   * - write of r to the first take, 2 + 22
     - 24
   * - takes 2 to 513, one interval of 22 cycles each
     - 511 x 22
   * - the take after the first look at r, 4 + 2 + 22 in place of 22
     - 6 more
   * - issue of the queue's look to its S3
     - 3

The bound is 1 + 24 + 511 x 22 + 28 + 3 = 11,298 cycles. In the shape
1 + 513 x 22 + 8 + 3 the 8 cycles are the two pick delays and the 4 cycles
to the row's own write. The other loads give the same terms with their own
interval and pick wait. Without configuration ops a pick waits at most 15
cycles, so the first take comes within 2 + 15 = 17 cycles and the take after
the first look at r within 4 + 2 + 15 = 21.

.. list-table:: Bound from the asking op's S3 to the look's S3
   :header-rows: 1

   * - Load
     - Interval
     - Bound (cycles)
   * - looks alone
     - 8
     - 4,116
   * - looks and reports, no configuration packets (the functional peak)
     - 15
     - 7,707
   * - looks, reports and configuration ops
     - 22
     - 11,298

The 22 cycles come from a look whose request waits for the other slices
and for ``dr_ready``. Meanwhile configuration ops and a report take the free
slots, and the fill port holds one item place. Once the request entry and
an item place are free, the pick misses a free slot to its own row in S2, and so does a
configuration op on that row. The configuration op holds first and issues,
and a report that it kept out holds next. The pick holds last and loses one
more slot to the report's row in S2 before it issues.
``scripts/pick_interval.py --arbitration 1.1 --trace look`` prints this
sequence.

Without configuration ops the interval is 15 cycles, 3 more than with the
due flags of the earlier 1.1 rules below. A report and the pick that miss
the same slot to a row in S2 both set their flags, and when the pick held
last the report holds first. The pick then loses one more slot to the
report's row.

A report offered at the ring index issues at most 13 counted cycles later
under the full load, and 7 cycles later without configuration ops, so it
reaches its S3 within 16 cycles. A configuration op issues at most 18
counted cycles after it is offered and reaches its S3 within 21. It waits
for its item place, for a report and a look that hold before it, and for
its row in S2. ``--trace report`` and ``--trace config`` print the longest
waits.

The released arbitration, the draft one and the earlier 1.1 rules loop:

.. list-table:: Earlier arbitrations, search results
   :header-rows: 1

   * - Arbitration and load
     - Take to take
     - Report offered to issued
     - Configuration op offered to issued
   * - released, looks and reports
     - unbounded
     - 8
     - none offered
   * - released, full load
     - unbounded
     - unbounded
     - unbounded
   * - draft (scan and ``look_due``, no ``report_due``), looks and reports
     - 15
     - 8
     - none offered
   * - draft, full load
     - unbounded
     - unbounded
     - unbounded
   * - draft, full load, item places left out
     - 17
     - unbounded
     - 12
   * - earlier 1.1 (``look_due``, ``report_due``, a pick that moves),
       looks and reports
     - 12
     - 8
     - none offered
   * - earlier 1.1, full load
     - 22
     - 10
     - unbounded

``--arbitration released``, ``--arbitration eco`` and ``--arbitration
1.1-due`` give these, with ``--loads`` for the three loads. The draft's look
loops with item places because ``look_missed`` there is set only by a row
conflict. ``--no-item-places --no-port-stalls --legacy-rows`` reproduce
every figure of the first version of the search, 17 cycles for the draft
among them. The earlier 1.1 rules also charged 2 cycles for each move of
the pick, 1,028 cycles of a bound of 12,326.

Under the earlier 1.1 rules a pick or a report that lost a free cycle to its
row went ahead of the next configuration op (``look_due``, ``report_due``).
A configuration op to row A could then lose every free cycle while a report
and a pick of row A took turns. The look puts A in S2, and the configuration
op and the report lose. The report goes next with ``report_due``, and the
configuration op and the pick lose to it. The pick goes next with
``look_due``, and the loop has a period of 8 cycles (``--arbitration 1.1-due
--no-pick-moves --trace config``). A due flag for the configuration op ahead
of ``report_due`` starved it through the item places, and one ahead of
``look_due`` as well left the look without a bound. The holder bounds all
three classes because a class that misses a cycle waits for at most one
turn of each other class.

At the ports
------------

The top bench sees the ports only. From a doorbell or an enable that makes
a queue fetchable, the terms are these:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - transfer on ``cp_*`` to the head of the completion stream
     - 1, plus the time the one packet ahead of it holds the head
   * - head to issue at the ring index
     - 18 counted cycles
   * - issue to S3
     - 3
   * - S3 to the look's S3
     - 11,298
   * - the look's S3 to ``dr_valid`` with its request
     - 5 (the request queue, up to 3 other slices, the read register)

The counted cycles leave out the same cycles as the bound, those with both
item places of the slice full and those in which ``dr_ready`` holds a
request back. A configuration op ahead leaves the head within 18 counted
cycles of its own slice as well. The packet ahead may also be a held ring or
enable packet that waits for a flush report, or a completion that waits for
its slice's fill port, and neither is bounded at the ports. The bench can
still find the doorbell's S3 exactly. When two more packets follow the
doorbell back to back, the second of them is taken in the cycle after the
doorbell's S3, because the stage's spare place frees then. From that cycle
the queue's request must be on ``dr_*`` within 11,298 + 5 = 11,303 cycles,
plus the cycles with ``dr_valid`` high and ``dr_ready`` low and BIST. Cycles
with both item places full cannot be seen at the ports, so the bench does
not leave them out. Its check is therefore stricter than the bound wherever
the fill port holds items, and the probe of "Checks of the bound" times the
bound itself.

From a consumption the report must first leave the slice:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - the slice's pending count to its report leaving the slice's search
     - no bound under load
   * - the four report places of the slice and of the top, each report
       issued within 13 counted cycles of reaching the ring index and the
       next one moving up in the cycle after, 4 x (13 + 1)
     - 56
   * - report issue to S3
     - 3
   * - S3 to the look's S3
     - 11,298
   * - the look's S3 to ``dr_valid``
     - 5

The slice's report search (``rxp_report``) moves to the next pending group
of 32 queues every cycle, whether or not a report is taken, and within a
group it restarts at the lowest pending queue whenever the group differs
from the last candidate. At most one report is pending for each queue, but
which queue is reported depends on the cycle in which the report port
frees. We ran the released ``rxp_report`` alone with one consumption every
second cycle spread over queues 0 to 7, one consumption of queue 40, and the
port taking a report every fourth cycle. In two of the four phases of the
port, queue 40 was not reported in 20,000 cycles, while 5,000 reports of
queues 0 to 7 went out. The ring index takes reports at that rate when
reports and looks take turns, so the slice can hold a report back for as
long as other queues of one group keep consuming. The slice is hardened and
stays as released, so release 1.1 gives no bound from a consumption.

Once the packets stop, the search reports every pending queue. Each slice
has at most 512 reports pending, and each issues within 8 cycles of the one
before under looks and reports. The last reaches its S3 within 512 x 8 + 3
= 4,099 cycles of the first report reaching the ring index, and its look
comes within 7,707 more. The request is on ``dr_*`` 5 cycles later, 11,811
cycles in all. The report registers and the slice's search add a few tens
of cycles. The bench stands in for the missing bound as follows:

- It prints the longest time from a consumption to the queue's next
  request, and checks nothing against it.
- When a run settles with a queue still short of ``min(producer,
  credit)``, it waits up to 11,900 cycles for the request, plus the cycles
  with ``dr_valid`` high and ``dr_ready`` low, and then checks that no
  queue is left fetchable without one. Release 1.0.1's bench waited 2,500
  cycles, which is too short for a backlog of 512 queues.

No slice bench case repeats the report-search run above yet.

Trade
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Bound from the asking op (cycles)
     - Cost, each slice
     - ``minsize`` rate, ``+warm=10000 +window=20000``, seeds 1 to 3
   * - released (four rows and a scan)
     - none
     - 249 cells in the look map
     - 210.7, 227.0, 214.7 Gb/s (*Aspiring-RXP specification*, "Latency
       and throughput", seeds 1 to 3)
   * - draft (the scan takes every second pick)
     - 17,548 as planned, unbounded with item places
     - about 132 cells more at the top for all four slices
     - 181.3, 180.0, 170.4 Gb/s
   * - a want bit for each row, a pick that moves, ``look_due`` and
       ``report_due``
     - 12,326, with no bound for a configuration op
     - 2,735 cells and 578 registers in the map, and 15 cells more in the
       ring index (an unoptimized copy of the map gave 5,202 cells)
     - 337.1, 341.4, 336.2 Gb/s
   * - release 1.1 (a want bit for each row, a pick that stays, the holder)
     - 11,298 (7,707 without configuration ops), and a configuration op
       issued within 18 counted cycles
     - 2,739 cells and 578 registers in the map, and 36 cells and 7
       registers more in the ring index
     - 344.9, 341.5, 341.6 Gb/s

We take the want-bit map. It removes the scan, which took 43% of the stream
cycles in the ``minsize`` trace, and raises the minimum-size rate by 50 to
64% over the released RTL at each seed, where the draft lowered it by 14 to
21%. Its bound is smaller as well, because a queue waits for at most two
rounds of 256 rows and no scan has to pass over rows that want nothing. The
cost is the map's 578 flops and its find-first logic over 256 rows, eleven
times the cells of the released map, and a slack at 1 GHz far smaller than
we aimed for (see "Cost"). A pick that stays until it is taken removes the
1,028 cycles that moves of the pick cost, and the holder bounds the
configuration op's wait. The holder costs 3 cycles of interval without
configuration ops (15 against 12), so the functional-peak bound grows from
7,196 to 7,707 cycles.

Interface text
--------------

*Aspiring-RXP interface*, section "Descriptor rings at the top", carries
this item after the one that stays for release 1.0.1's top:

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
  them, or BIST. The time from a
  consumption to its report reaching the top is not bounded under load.

Measured
--------

We applied the patch to a copy of release 1.0.1's RTL and ran the top bench
in Verilator (``+period_ns=1``) on it and on the released RTL, with a probe
bound into each ring index. The probe counts from the S3 that sets a
queue's want to the S3 of its look, and the waits of reports and
configuration ops at the ring index. Each version had 29 runs:

- every ``+test=`` at seed 1, ``bist`` with ``+sram_fault``,
- ``peak``, ``minsize``, ``workload``, ``config``, ``reconfig`` and
  ``backpressure`` at seeds 2 and 3,
- ``minsize`` with ``+warm=10000 +window=20000`` at seeds 1 to 3,
- ``review_starve`` at seed 1, the case of CR-9.1, with doorbells back to
  back for 20,000 cycles to queue 0 of slice 0, which has a ring but is not
  enabled, while queue 1 consumes.

Every run ended with ``BENCH PASS``, and no probe found a want left at the
end of a run. These runs used a copy of the bench outside the repository.
The probe is now ``make look-bound``, and ``review_starve`` became the
bench's ``report_wait`` case (see "Checks of the bound"). The RTL change
that releases a look holder during BIST came after these measurements, and
``make look-bound`` gave the same figures with it.

Counted cycles leave out those that the bound leaves out: ``dr_valid`` high
with ``dr_ready`` low, ``issue_enable`` low, and both item places full.
Counted and raw values are equal outside ``backpressure``.

.. list-table:: Longest look latency from S3 to S3, largest of the four slices, cycles (seeds 1, 2, 3)
   :header-rows: 1

   * - Run
     - Released
     - Release 1.1
   * - ``peak``
     - 4,198, 4,312, 4,355
     - 2,300, 2,321, 2,224
   * - ``minsize``
     - 2,311, 2,778, 2,418
     - 976, 1,331, 958
   * - ``minsize``, ``+warm=10000 +window=20000``
     - 2,725, 3,132, 3,098
     - 1,281, 1,331, 1,329
   * - ``workload``, whole run with the backlog phase (slice 0 largest)
     - 3,893, 3,867, 3,859
     - 2,083, 2,194, 2,138
   * - ``config``
     - 1,545, 1,838, 1,526
     - 298, 360, 271
   * - ``reconfig``
     - 1,709, 1,517, 1,493
     - 320, 325, 314
   * - ``backpressure``, counted
     - 249, 248, 252
     - 85, 66, 82
   * - ``backpressure``, raw
     - 2,760, 2,764, 4,484
     - 2,759, 4,479, 2,762

The other runs at seed 1 stay at 34 cycles or less. The largest counted
value is 2,321 cycles (``peak``, seed 2) and the largest raw value 4,479
(``backpressure``, seed 2, nearly all of it with ``dr_ready`` low). Every
run has doorbells, so 11,298 cycles is the bound that applies, and every
value, raw or counted, is also below 7,707. The released column was
measured with the same probe as the release 1.1 column. It differs from the
figures that earlier versions of this note gave for the released RTL
(4,313, 4,326 and 4,463 cycles in ``peak``), and we have not found which
difference of probe or bench explains that.

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Released
     - Release 1.1
   * - ``minsize_gbps``, ``+warm=10000 +window=20000``, seeds 1 to 3
     - 210.7, 227.0, 214.7
     - 344.9, 341.5, 341.6
   * - ``throughput_gbps``, ``workload``, seed 1
     - 1,023.6
     - 1,024.0
   * - ``latency_cycles``, ``workload``, seed 1
     - 10
     - 10
   * - ``config_hold_max_cycles``, ``workload``, seeds 1 to 3
     - 735, 945, 935
     - 875, 739, 867
   * - longest look latency printed by ``config``, seeds 1 to 3
     - 1,599, 1,900, 1,668
     - 327, 387, 365
   * - longest look latency printed by ``workload``, seeds 1 to 3
     - 2,334, 2,576, 2,800
     - 1,176, 980, 838
   * - the same behind the report backlog of ``workload``
     - 4,082, 4,001, 3,907
     - 3,286, 3,219, 3,197

The bench counts a look from the cycle in which a queue may be fetched to
its next request, so its figures include the report's time in the slice and
in a held packet, which lie outside the bound. Behind the backlog that time
dominates, and the figure falls by 18 to 20% only.

The waits at the ring index count the cycles in which an op is pending and
not issued, so an op issued in the cycle it is offered counts 0. In this
count the search's limits are 13 cycles for a report (7 without
configuration ops) and 18 for a configuration op.

.. list-table:: Longest waits at the ring index, largest of the four slices, cycles (seeds 1, 2, 3)
   :header-rows: 1

   * - Run
     - Report, released
     - Report, release 1.1
     - Configuration op, released
     - Configuration op, release 1.1
   * - ``peak``
     - 5, 5, 5
     - 5, 5, 5
     - 3, 3, 3
     - 3, 3, 3
   * - ``minsize``
     - 5, 5, 5
     - 5, 5, 5
     - 3, 3, 3
     - 3, 3, 3
   * - ``workload``
     - 11, 7, 7
     - 7, 7, 7
     - 3, 3, 3
     - 4, 4, 4
   * - ``config``
     - 13, 11, 15
     - 9, 7, 7
     - 4, 4, 4
     - 5, 5, 5
   * - ``reconfig``
     - 13, 17, 15
     - 9, 7, 9
     - 4, 4, 4
     - 6, 4, 4
   * - ``backpressure``
     - 11, 11, 11
     - 5, 5, 5
     - 3, 3, 3
     - 4, 4, 4

With the change the longest report wait is 9 cycles and the longest
configuration-op wait 6, both within the search's limits.

.. list-table:: CR-9.1 case, ``review_starve``, seed 1
   :header-rows: 1

   * - Figure
     - Released
     - Release 1.1
   * - longest report wait of slice 0 at the ring index (cycles)
     - 19,987
     - 5
   * - longest pause of stream 0 (cycles)
     - 19,990
     - 289
   * - doorbells in 20,000 cycles
     - 5,000
     - 4,997

The ring-index cases of "Checks of the bound" ran on both versions. A wait
there counts the cycles in which the op is pending and not issued, less
those with both item places full, and the limits are 13 cycles for a
report, 18 for a configuration op and 22 for a pick.

.. list-table:: Ring-index cases, ``make ring-index-cases``
   :header-rows: 1

   * - Case
     - Released
     - Release 1.1
   * - ``cr9_1``, 32 reports of queue 1 while doorbells to queue 0 of the
       same row come back to back
     - fails, a report not taken in 2,000 cycles
     - report 6, configuration op 4
   * - ``cr9_4``, the enable of queue 10 with its item held at the fill
       port and doorbells to queue 20 every 4 cycles, then 32 doorbells to
       queue 10
     - fails, no look at queue 10 in 2,000 cycles
     - pick 10, the enable's look at S3 12 cycles after the enable's
   * - ``config_starve``, 32 doorbells to queue 0 while queue 1 of the same
       row reports without a pause and its row is looked at
     - report 15, over the limit of 13 (no verdict required)
     - configuration op 7, report 11, pick 10
   * - ``holder_release``, a look holder whose pick goes away while it
       waits for an item place
     - passes (no verdict required)
     - passes, with the report and a doorbell taken after the map's reset

An earlier version of this note gave 11 cycles from the enable to the look
in ``cr9_4``. That bench, outside the repository, started counting one cycle
late. Under the earlier 1.1 rules ``config_starve`` never issued the
doorbell in 20,000 cycles, while 5,013 reports were taken. That is the loop
described under "Bound from the asking op".

Two more checks passed. The probe also flags a look-map write in the cycle
after a take, which the map's clear relies on, and it fired in none of the
87 runs of the released RTL, the earlier 1.1 rules and this change. The
four-state reset bench of the own checks (*Aspiring-RXP own sign-off
checks*, section "Reset in four states") passes on the patched RTL of the
top.

Cost
----

Each unit was synthesized alone with the project's synthesis settings: the
LVT, RVT and SLVT slow-corner libraries and the macro library, the same
don't-use list, registers kept as written with the same polarity, medium
effort and a 1 GHz clock. The constraints hold the clock only, so the ports
are untimed.

.. list-table:: Each slice, slow corner, 1 GHz
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um²)
     - Worst slack
     - Slack estimated after layout repair
   * - look map, released
     - 249
     - 52
     - 34.2
     - 251.9 ps
     - 188 ps
   * - look map, release 1.1
     - 2,739
     - 578
     - 382.4
     - 12.1 ps
     - 0 ps
   * - ring index, released (macro and BIST engine included)
     - 2,312
     - 486
     - 3,060.2
     - −199.9 ps
     - 8 ps
   * - ring index, release 1.1
     - 2,348
     - 493
     - 3,065.7
     - −560.3 ps
     - 5 ps

- The map's latest path runs from ``from_group`` to ``pick_row``. Against
  an 850 ps clock the map closes with 34.1 ps to spare (184 ps against
  1 GHz) for 2,840 cells. With the RVT library alone at 1 GHz it has 2,756
  cells and 38.6 ps.
- About 2,050 of the map's cells are its 512 state bits and their update.
  With same-polarity flops that have only an inverted output, each bit
  costs a flop, an inverter and one or two gates, and each want bit a reset
  gate as well. The pick logic is about 540 cells and the ``pick_half`` mux
  about 140.
- The ring index's worst path before repair is the BIST engine's ``busy``
  into the macro's write data (an unbuffered AND3 with a fan-out of 29) in
  both versions. The change does not touch it, and the estimate after
  repair meets the clock.

The top gains 526 + 7 = 533 flops a slice, 2,132 in all. They are plain
flops in the RTL and must be scan flops stitched into the top's chains in
the ECO.

The ECO adds these cells to the routed top:

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Cells
   * - look maps
     - the whole new map, 4 x 2,739 (the released map's 249 a slice are
       removed)
     - 10,956
   * - ring indices
     - the fan-in of the three issue grants, the write's queue and the 7
       new registers in the unit's netlist, 111 gates and 7 flops a slice,
       4 x 118, and a few gates of the request reservation
     - 472
   * - repair
     - placement added 41% to the top's synthesized own logic (26,264 to
       37,132 cells in top run 6, *Cell count and the descriptors per
       queue*), taken on the 11,428 cells above
     - about 4,700
   * - in all
     -
     - about 16,100

We estimate 16,000 cells. The 41% also covers the port buffers that the
top's first placement added, which the ECO does not need, and it leaves out
hold delay cells, which the top put mostly on its ports and slice pins.
Sign-off of the ECO checks ``cells_added`` against a goal of twice the
estimate, 32,000 cells. The top's synthesized cells rise by about 10,100,
from 26,659 in release 1.0.1's sign-off to about 36,800, within sign-off's
size limit of 1.5 x 28,000 = 42,000.

ECO
---

``make eco`` puts the change into release 1.0.1's routed top. The patched
RTL is synthesized as the release was, and every compare point whose fan-in
differs from the release's synthesis gets its new cone in a copy of the
released database. Registers that go leave the scan chains, and new ones
become scan flops in the nearest chain and join a leaf of their clock.
The port repair and the final stage then run as in the release. The slices
are not touched. On release 1.1 the stage took 7.3 minutes on 8 threads.

.. list-table:: ECO stage, release 1.1
   :header-rows: 1

   * - Figure
     - Value
   * - compare points changed
     - 2,444
   * - registers added, removed
     - 2,340, 224
   * - gates of the patch
     - 8,373, and 30 leaf buffers on the clock tree
   * - cells added
     - 13,721 (estimate 16,000)
   * - cells removed, resized, moved
     - 1,313, 362, 52
   * - nets rerouted
     - 24,549
   * - worst slack on the flow's constraints, setup and hold
     - 2.15 ps and 2.46 ps

The cells added stay below the estimate of "Cost" and include 2,150 hold
cells, which the estimate left out. A patch of more than 3,000 gates is
routed anew as a whole, which is why 24,549 nets were rerouted. An
incremental route of this patch took over 25 minutes and still left
violations. The final netlist was proved equal to the patched synthesis.
Sign-off's frozen check keeps ports, pins, outline, clock tree and
placement of release 1.0.1's top, and its exceptions (the removed and moved
cells and the new clock-tree cells) are written from both DEFs by
``scripts/eco_frozen.py``.

Sign-off of the ECO holds three goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``bench_max_look_latency_cycles``
     - at most 11,298
     - the bound derived above
   * - ``cells_added``
     - at most 32,000
     - twice the estimate of "Cost"
   * - ``bench_minsize_gbps``
     - at least 300
     - the rate that removing the scan is for (see CR-9.2 under "Review
       findings")

Review findings
---------------

The rows of *Aspiring-RXP design review* on the draft are answered as
follows. That document gives their status and the tests that cover them.

.. list-table::
   :header-rows: 1

   * - Finding
     - What changed
     - Result
   * - CR-9.1, unbounded report wait
     - A report that misses a free cycle sets ``report_missed`` and holds
       the issue in its turn. The report's way out of the slice stays
       unbounded.
     - The search bounds the wait at 13 counted cycles from offer to
       issue. The bench gave 5 in ``review_starve`` (19,987 released) and
       at most 9 in the runs of the waits table, and ``cr9_1`` gives 6.
   * - CR-9.2, lower minimum-size rate
     - The scan is gone. The scan's share of the gap to the model's ideal
       scheduler was about 46%, and a copy of the released RTL without the
       scan gave about 346 Gb/s. The target is therefore at least 300 Gb/s
       in ``minsize``, which sign-off of the ECO checks
       (``bench_minsize_gbps``), and at least the released rate at each
       seed (210.7, 227.0 and 214.7 Gb/s at seeds 1 to 3 with
       ``+warm=10000 +window=20000``).
     - 356.9 Gb/s in sign-off's ``minsize`` run, and 344.9, 341.5 and
       341.6 Gb/s with ``+warm=10000 +window=20000``
   * - CR-9.3, a smaller bound from a want-bit map
     - The change is that map. The bound is 11,298 cycles, derived above,
       and the trade table compares it with the draft.
     - longest look in ``peak`` 2,300, 2,321 and 2,224 cycles, against
       4,198 to 4,355 released. ``make look-bound`` holds 18 runs to the
       bound.
   * - CR-9.4, item places and the end of a pass
     - ``look_missed`` is set whenever the pick was offered and not taken,
       also when a configuration op took the last place. The bound states
       the item-place exclusion. The map has no pass, so the 5-cycle gap at
       its end is gone. The search models the item places with a fill port
       that may hold them.
     - The search gives 22 cycles between takes under full load. In
       ``cr9_4`` the pick waits 10 counted cycles and the look reaches S3
       12 cycles after the enable.
   * - CR-9.5, the backlog phase of ``workload``
     - The measured tables include that phase and the configuration hold.
     - longest look of slice 0 2,083 to 2,194 cycles (3,859 to 3,893
       released), configuration hold 875, 739 and 867 cycles (735, 945 and
       935 released)

Checks of the bound
-------------------

Three checks in the repository cover the change. All run on the release 1.1
sources that ``make eco-sources`` builds.

The probe
~~~~~~~~~

``make look-bound`` (``tests/look``) builds the top bench of the patched
sources with a probe bound into every ring index and runs ``peak``,
``minsize``, ``workload``, ``config``, ``reconfig`` and ``backpressure`` at
seeds 1 to 3. The probe counts the cycles that the bound counts, from the S3
that sets a queue's want to the S3 of its look. A run fails when:

- a counted look latency is over ``LOOK_BOUND`` (11,298),
- a want is left at the end of the run,
- the look map is written in the cycle after a take,
- its log cannot be read, has no probe summary for a slice or does not end
  with ``BENCH PASS``.

The probe also prints the longest report and configuration-op waits at the
ring index, but does not check them. It counts them from ``report_valid``
and ``cfg_pending``, not from the cycle an op is offered, so they cannot be
held to the search's limits. ``make look-bound-cases`` shows the check
failing on a bound of 4 cycles and on a log without one slice's summary.

On the bench before its own look check, all 18 runs passed with the figures
of "Measured" (longest 2,321 counted cycles, ``peak`` at seed 2), in 184 s
at ``-j2``. That bench had neither the backlog phase of ``minsize`` nor the
CR-9.1 case in ``config``, which the bench's look check added (below).
We repeated ``make look-bound`` on the current bench with release 1.1's
final RTL. All 18 runs passed, in 3.2 minutes at ``-j2`` with the build.
Only ``minsize`` and ``config`` changed, because of the two added cases:

.. list-table:: ``make look-bound`` on the current bench, counted cycles (seeds 1, 2, 3)
   :header-rows: 1

   * - Run
     - Longest look
     - Report wait
     - Configuration-op wait
   * - ``minsize``, with the backlog of slice 0
     - 3,268, 3,044, 2,972
     - 7, 7, 7
     - 6, 6, 6
   * - ``config``, with the CR-9.1 case
     - 327, 293, 311
     - 9, 9, 7
     - 5, 6, 6

The longest look is now 3,268 counted cycles, in the backlog of ``minsize``
at seed 1, and the waits stay within the search's limits of 13 and 18.

The ring-index cases
~~~~~~~~~~~~~~~~~~~~

``make ring-index-cases`` (``tests/ring_index``) runs a bench of one ring
index with its look map and request entry, in which the read port and the
fill port are set per case. Each case holds the waits of its ops to 13
counted cycles for a report, 18 for a configuration op and 22 for a pick.

- ``cr9_1``: doorbells to queue 0 back to back while queue 1 of the same
  row reports (CR-9.1).
- ``cr9_4``: one item held at the fill port and doorbells every 4 cycles
  while queue 10 waits for its look (CR-9.4).
- ``config_starve``: doorbells to queue 0 while a report and a pick of the
  same row take turns.
- ``holder_release``: a look holder whose pick goes away when the map is
  reset while the pick waits for an item place. The report and a doorbell
  must then go.

All four pass on release 1.1, and ``cr9_1`` and ``cr9_4`` must fail on the
released RTL, which they do. The results are in the table of "Measured".
The target takes 7 s and is part of ``make check``.

The top bench
~~~~~~~~~~~~~

The bench of release 1.1 (``eco/tb.patch``) checks the bound at the ports
in every run, as "At the ports" gives it, with a limit of 11,303 cycles plus
the cycles with ``dr_valid`` high and ``dr_ready`` low and BIST. Looks that
are still owed are checked every 64 cycles, so one that never comes fails
too. Looks asked for by a consumption are measured and printed but not
checked. Two of the twelve sign-off runs gained a case each:

- a look backlog at the end of ``minsize``, in which all 512 queues of slice
  0 get a doorbell back to back while repeated doorbells and minimum-size
  packets keep the ring index busy,
- back-to-back doorbells to queue 0 of slice 0 beside a consumer on queue
  1 of the same row (CR-9.1), at the end of the first part of ``config``.
  The consumer's stream must not pause longer than 123 + 11,298 + 5 + 256
  + 32 = 11,714 cycles, which adds the way of a report, the look, its
  request, the host's completion and the fill.

``+test=backlog`` and ``+test=report_wait`` run each case alone. On the
released RTL the bench fails ``minsize`` (a doorbell's look after 11,352
cycles) and ``config`` (the consumer paused 11,715 cycles). On release 1.1
all twelve runs pass. *Aspiring-RXP verification of the top*, section
"Release 1.1", gives the details.

Protocol model
--------------

The message model of *Aspiring-RXP protocol models* has no look map and no
arbitration. A look is the rule "scheduler looks at queue", which may fire
whenever the queue's look flag is set, its row is free and its room is
reserved. The change alters only when that rule fires, so no rule or
constant of the model changes. The model's progress check shows that a set
look flag is taken in the end. It gives no bound, and it cannot show the
loops of the arbitration, which the search covers.

Open points
-----------

- The map misses both of its synthesis targets, 2,500 cells and 150 ps of
  slack at 1 GHz, with 2,739 cells and 12.1 ps (0 ps estimated after
  repair). Synthesis at 1 GHz trades the slack for area, and the 850 ps run
  shows the speed is there. Every restructuring we tried (explicit update
  logic, inverted storage, a combinational summary, halves loaded through
  the decoder, an encoder for each group) came out the same or larger. In
  the ECO'd top the worst setup slack on the flow's constraints is 2.15 ps,
  so the paths from ``look_take`` into the map meet the clock there.
- The configuration hold of CR-5.3 and CR-9.5 in ``workload`` is 875, 739
  and 867 cycles against 735, 945 and 935 released, 140 cycles above at
  seed 1. The draft gave 1,159, 1,113 and 999, and the earlier 1.1 rules
  1,045, 975 and 989. We found no cause.
- The slice's report search is unfair under load and can pass over a queue
  for as long as other queues of its group consume, so no bound from a
  consumption exists at the ports. The slices are frozen for release 1.1,
  and a fair search is listed for a later release.
- Nothing in the RTL asserts that no look-map write comes in the cycle
  after a take. Only the probe checks it.
- The search never releases a holder without its issue, because a pick
  and a configuration op leave there only by issuing. Only the ring-index
  case ``holder_release`` covers that release.
- No top bench test makes a report and a look of one row starve a
  configuration op. Only the ring-index case ``config_starve`` does.
- The bench's look check cannot see cycles with both item places full, so
  it does not leave them out, and it does not check looks asked for by a
  consumption. ``make look-bound`` prints the report and configuration-op
  waits without checking them.
- No slice bench case repeats the report-search run of "At the ports".
- Three look-map mutants survive the twelve runs (*Aspiring-RXP
  verification of the top*, section "Release 1.1"). Each delays looks
  without losing one, and two of them let low rows starve higher ones.
- With release 1.1's RTL the twelve sign-off runs take about 50 s on our
  machine, against about 24 s on the released RTL and the 40 s that the
  design description allows.
- The trace of the ``minsize`` run reads the released map's registers and
  does not build with the change.

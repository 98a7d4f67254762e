Look latency (release 1.1, draft)
=================================

This is a draft section of *Aspiring-RXP interface* for release 1.1, to
follow "Descriptor rings at the top". Release 1.1 changes only the look map
of each slice and the way its ring index takes the map's picks, as an ECO on
the routed top. The slices and every other unit stay as released. With the
change a queue that wants a look gets it within a stated number of cycles
under any load. The number is larger than the 2,048 cycles that the interface
gives today for a quiet block, and we show below why no change of the look
map and its arbitration can give 2,048 under load.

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
slice's look map with the queue to look at next. The map keeps up to four
rows in order, each row once. A row that finds the four places taken sets
``scan_wanted``, and a scan of all 256 rows then looks at them in turn. The
map offers one pick, a row and a queue of it, and the ring index takes it as
a look op when the arbitration allows.

The ring index starts an op in a cycle in which neither S1 nor S3 holds one,
so at most every second cycle, and an op waits while its row is in S2. A
configuration op goes first. Reports and looks take turns when both can go
(``prefer_look``). A look reserves the slice's one request entry and one of
its two item places when it issues. The request entry is free again the
cycle after the read port takes the request, which is 5 cycles after the
issue when the port is free and 8 when the other three slices are served
first. A look that finds nothing to fetch frees it after S3, 4 cycles after
the issue. A report that finds the entry free reserves it too.

Op rate and load
----------------

Each slice has one op slot every second cycle, 0.5 a cycle. We counted the
ops of slice 0 in the two windows that the requirements' functional peak and
the minimum-size rate are measured over, with a probe bound into the ring
index of the top bench (seed 1, RTL as released).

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

At the functional peak each stream carries one minimum-size packet every
second cycle, so a slice consumes 0.5 descriptors a cycle. Each consumption
makes a report of count 1 (the queues are random and none gets more than D
packets) and needs a request. As separate ops that is 1.0 op a cycle, twice
the op rate, and as one op (a report with the request entry) it is all of
it. The request entry lets a slice make one request every 5 cycles at best,
0.2 a cycle, so looks can follow at most 40% of the consumption. The window
itself needs no refill and runs at full rate, but the looks queue up behind
it. Up to 270 queues of one slice wanted a look at once in the ``peak``
run, and the longest of them waited 4,313 cycles.

With minimum-size packets sustained, the rate settles where the request
entry lets refills through, 215 Gb/s in the top bench (*Reference model*,
section "Minimum-size packets"). Ops fill 62% of the slots, and in the
others the request entry is held. Half of the looks find a queue that wants
nothing, nearly all of them the scan's.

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
outside the look map and its arbitration, so we give the smallest bound that
the look map and its arbitration can reach instead.

The released design gives no bound at all, for three reasons:

- The scan moves only while no row is queued, and a map that keeps filling
  holds it back for as long as the load lasts.
- The scan looks at the first queue of each row only. The write of that look
  offers the row again for its second queue, and when the map is full the
  row overflows again and waits for the next pass, which can repeat for every
  pass.
- Configuration ops to the picked row, one every four cycles, put the row in
  S2 each time the look's turn comes, and reports that take the request entry
  on their turn hold it away from the pick. An exhaustive search of the
  issue logic finds no bound on the time between two looks, even without
  configuration ops (``scripts/pick_interval.py --arbitration released
  --no-scan-wait --no-config``).

The change
----------

.. list-table:: New registers, each slice
   :header-rows: 1

   * - Unit
     - Register
     - Bits
     - Holds
   * - look map
     - ``scan_half``
     - 1
     - queue of the scan's row that it looks at next
   * - look map
     - ``scan_again``
     - 1
     - the scan's row gets its second look
   * - look map
     - ``scan_flight``
     - 3
     - the scan's look on its way to S4
   * - look map
     - ``scan_turn``
     - 1
     - the scan has the next pick while rows are queued
   * - ring index
     - ``look_missed``
     - 1
     - the pick lost a free cycle to its row in S2

Each is a plain flop on ``clk`` with the synchronous reset of the unit's
other control registers and no clock gate, so the scan flow swaps it like
the rest. The look map's rules become these:

- The scan starts when ``scan_wanted`` is set, whether rows are queued or
  not. While both have a pick, the scan and the queue of rows take turns.
- The scan looks at the first queue of a row. The write of that look comes
  exactly 4 cycles after the pick, when the op reaches S4. If the row still
  wants a look, the write is not queued, and the scan looks again at the
  queue that it names before it moves to the next row. The scan offers no
  pick until it has seen that cycle, and the queue of rows may pick meanwhile.
- Overflow during a pass asks for one more, as before.

In the ring index three rules change, and the rest stays as released:

- When both queues of a row want a look, the write names the queue other
  than the op's, where it named the first queue.
- A pick that lost a free cycle to its row in S2 goes ahead of the next
  configuration op (``look_due``).
- A report reserves the request entry only while the map offers no pick.

A deeper map does not help. With 8 and 16 rows the longest looks of the
``peak``, ``minsize``, ``workload`` and ``config`` runs were the same or
longer, because the scan still serves every row that overflows.

Bound
-----

We count from the asking op's S3 to the S3 of the queue's look, outside
BIST, in the cycles in which the host takes requests (``dr_ready`` high
while ``dr_valid`` is high) and one of the slice's two item places is free.
The item places hold ring-empty notices and configurations until the fill
port takes them. Each cycle that breaks one of these conditions adds one
cycle.

.. list-table:: Worst-case terms
   :header-rows: 1

   * - Term
     - Worst case
   * - asking op's S3 to the write of its row into the map at S4
     - 1 cycle
   * - picks until the row is picked when it is already queued for the other
       queue, four places at every second pick
     - 8 picks
   * - picks until the queue's own look, from four places or from a scan
       pass of 256 rows with up to two looks each, at every second pick
     - 1,024 picks
   * - cycles from one look of the slice to the next while the map offers a
       pick or the scan waits for its write
     - 17 cycles
   * - issue of the queue's look to its S3
     - 3 cycles

The picks come one after the other, so the bound is 1 + (8 + 1,024) x 17 + 3
= 17,548 cycles. The 17 cycles are the longest time between two looks that
an exhaustive search of the issue logic finds (``scripts/pick_interval.py``),
with any timing of reports and configuration ops, any of them on the
picked row, and 0 to 3 cycles of read-port wait. The search gives these
times for other loads:

.. list-table:: Longest time between two looks of a slice
   :header-rows: 1

   * - Load
     - Cycles
     - Bound (cycles)
   * - looks alone
     - 8
     - 8,260
   * - looks and reports, no configuration packets (the functional peak)
     - 15
     - 15,484
   * - looks, reports and configuration ops
     - 17
     - 17,548

On a quiet block the scan takes a row every 5 cycles, its look and the
write 4 cycles later. A queue that overflowed is then looked at within one
pass, 1,280 cycles plus 5 for each row whose two queues both want a look.

The proposed text for *Aspiring-RXP interface*, section "Descriptor rings at
the top", in place of the last item:

- A look waits in a queue of four rows. When that is full it is left to a
  scan of every row, which takes every second look while rows are queued.
  A queue is looked at within 17,548 cycles of the event that asked for it
  (15,484 without configuration packets), not counting cycles in which
  ``dr_ready`` holds a request back. On a quiet block it is looked at within
  about 1,300 cycles.

Measured
--------

We applied the patch to a copy of the released RTL and ran the top bench in
Verilator with a probe bound into each ring index. The probe counts from the
S3 that sets a queue's want to the S3 of its look. Every run passes on both,
at every seed we ran.

.. list-table:: Longest look latency, cycles (seeds 1, 2, 3)
   :header-rows: 1

   * - Run
     - Released
     - Release 1.1
   * - ``peak``
     - 4,313, 4,326, 4,463
     - 3,334, 3,275, 3,214
   * - ``minsize``
     - 2,486, 2,577, 2,240
     - 2,168, 2,106, 2,260
   * - ``workload``
     - 2,477, 2,373, 2,309
     - 1,876, 1,974, 2,075
   * - ``config``
     - 1,620, 1,700, 1,556
     - 1,922, 2,266, 2,311
   * - ``backpressure``, less cycles of ``dr_ready`` low
     - 249, 248, 252
     - 198, 290, 193
   * - the other seven runs, seed 1
     - 17 or less
     - 16 or less

.. list-table:: Bench figures, seed 1
   :header-rows: 1

   * - Figure
     - Released
     - Release 1.1
   * - ``throughput_gbps``
     - 1,023.7
     - 1,024.0
   * - ``latency_cycles``
     - 10
     - 10
   * - ``minsize_gbps``
     - 215.2
     - 195.7
   * - ``minsize_gbps``, 20,000 cycles after 10,000 of warm-up, seeds 1 to 3
     - 213.8, 210.3, 217.2
     - 182.4, 186.6, 190.9
   * - longest look latency that the bench prints, ``config``, seeds 1 to 3
     - 1,618, 1,613, 1,575
     - 1,938, 3,256, 3,364
   * - longest look latency that the bench prints, ``workload``
     - 2,491
     - 2,047

The change costs about 14% of the minimum-size rate. The scan's looks at
rows that want nothing now take every second pick while it runs, and each
holds the request entry for 4 cycles. The bench's own figure in ``config``
counts from the consumption at the ports and so includes the report's way
to the ring index. Under that run's repeated doorbells the report of queue
540 (seed 3) reached the ring index 2,314 cycles after its packet, and its
look came 1,321 cycles later. The scan's looks free the request entry after
4 cycles, so a look is ready at each of its turns, and reports get fewer of
the slots that configuration ops leave.

Cost
----

We synthesized the look map and the ring index alone at the slow corner,
before and after the change.

.. list-table::
   :header-rows: 1

   * - Unit, each slice
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - look map
     - 249
     - 274
     - 52
     - 58
   * - ring index (macro and BIST engine included)
     - 2,312
     - 2,320
     - 486
     - 487

The top grows by 132 cells, 28 of them flops, and about 14 um2. The ECO
replaces the fan-in cones of the registers whose next state changes. The
equivalence checker finds 62 such points in the look map and 25 in the ring
index (the issue choice, ``read_op``, ``cfg_busy``, ``prefer_look``, the
reservations and the three outputs to the map). Their cones hold 212 and 89
cells, so the ECO adds about 310 cells a slice with the new flops and
removes about 275. With a tenth more for the repair of the new nets we
estimate 1,400 cells added at the top.

The 28 new flops must be swapped to scan flops and stitched into the top's
chains. The pick's select now comes from ``pick_scan``, a few gates on six
registers, where it came from ``queued`` alone. That adds a gate on the way
from the map to the ring index's row compare.

Bench checks
------------

Sign-off's bench may not reach inside the design, so the top bench can check
the bound only from what the ports show:

- For a queue that a doorbell or an enable makes fetchable, from the
  transfer of that packet (from its application, for a held packet) to the
  queue's next request, at most the bound plus the cycles with ``dr_valid``
  high and ``dr_ready`` low in between.
- For a queue that a consumption makes fetchable, the report's way to the
  ring index is not bounded by the interface, so the bench keeps printing
  the longest wait and checks only that the queue is fetched once the block
  is quiet, within one pass (about 1,300 cycles, which the present limit of
  2,500 covers).
- Runs that build a large backlog, with doorbells to every queue of one
  slice back to back and minimum-size packets to the same queues, and with
  doorbells repeated on one row while the other queue of that row waits for
  its look.

A probe bound into the ring index, outside sign-off's bench, checks the
bound itself: from the S3 that sets a queue's want to the S3 of its look,
at most 17,548 cycles plus the cycles of ``dr_ready`` low, and no want left
when a run settles.

Protocol model
--------------

The message model of *Aspiring-RXP protocol models* has no look map and no
arbitration. A look is the rule "scheduler looks at queue", which may fire
whenever the queue's look flag is set, its row is free and its room is
reserved. The flag is set by "slice reports consumption", by the enable and
doorbell cases of ``apply_config`` and by the look rule itself when a
request leaves ``fetch`` below ``credit`` (``LOOK_WHILE_BELOW_CREDIT``,
check ``protocol_no_look_below_credit``). The change alters only when that
rule fires, so no rule or constant of the model changes.

The model leaves out the order and the delay of looks (the four rows, the
overflow and the scan), the want shared by the two queues of a row and the
queue that the write names, the op slots and their arbitration, and the
request entry taken by reports. Its progress check shows that a set look
flag is taken in the end, because the verifier may fire the rule at any
point. It cannot show the released scan's second-queue gap or the
configuration ops that hold a pick off, and it gives no bound.

Open points
-----------

- The bound is five times the longest latency measured. It charges each of
  its 1,032 picks with the slowest interval that the arbitration allows,
  where looks came every 5 to 6 cycles in the ``peak`` window.
- The minimum-size rate falls by about 14%. The requirements give it no
  target.
- Reports wait longer under repeated doorbells, and the interface bounds
  neither that wait nor, therefore, the time from a consumption to its look.

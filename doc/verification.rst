Aspiring-RXP slice verification
===============================

The slice bench ``rxp_slice_tb`` checks one ``rxp_slice`` against
*Aspiring-RXP interface* alone. It plays the top toward the slice: it drives
the payload, keeps each queue's descriptor ring as the top does, and answers
consumption reports with fills and ring-empty notices. A model of every
queue's state in the slice predicts each host write, drop and report, and the
bench compares them with what the slice does, cycle by cycle.

The bench is written for any ``DESC_PER_QUEUE`` (D) from 1 to 4 and runs at
the value in ``rxp_pkg``. It builds in Verilator and in the four-state
simulator from the same files, and a given ``+seed`` gives the same stimulus
in both.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rxp_slice_tb.sv``
     - clock, port drivers, monitor, checks and the twelve runs
   * - ``tb/rxp_slice_tb_pkg.sv``
     - queue model and scoreboard, top model, random source

The bench changes its inputs on the falling edge of ``clk`` and samples every
port a quarter period before the rising edge, so a transfer is seen exactly
when the slice takes it. The clock period comes from ``+period_ns``.

Top model
~~~~~~~~~

For each queue the top model keeps the ring size, the producer, fetch and
credit indices, the next slot, the generation and the enable bit, and applies
the rules of *Aspiring-RXP interface*, section "Descriptor rings at the top".
Configuration (ring, enable, doorbell) is issued by the runs as the top
would decode it from configuration packets.

- From the moment it creates a configuration for a queue, the top model
  ignores that queue's reports until one carries ``qr_flush``, and applies
  that report's count, as the top does.
- After a request that leaves fetch below credit, the top model looks at the
  queue again at once, so the slots past the producer get their ring-empty
  notice without waiting for a report.
- A request's fills reach the fill port a round trip after the look that made
  it, 256 cycles unless a run sets another value.
- Notices and configuration reach the fill port 4 cycles after they are made.
- Fill-port operations leave in the order of the cycle at which they are due.
  Some runs add a random delay of up to 200 cycles to each request, which
  reorders completions, and reverse the descriptors within one.
- Descriptors are buffer addresses made from the queue, generation and index,
  with the alignment set for the queue: aligned to the buffer size, aligned to
  a line, any byte of a page, a few bytes before a 4 KB page boundary, just
  below a 4 GB boundary, a line plus a fixed offset, or that offset and 62
  in turn.
- A reset empties the model and drops every fill still in flight, as the host
  must before it releases ``rst_n``. BIST empties it too, because the top's
  ring memories are tested and swept with the slice's.

Macro faults
~~~~~~~~~~~~

The macro models in ``sim/`` can hold a fault, so that BIST has something to
find. ``+sram_fault`` makes every model faulty, and ``+sram_fault=NAMES``
only the models named in the comma list (``fakeregfile_128x64`` for the cache
state, ``fakeram_256x64`` for the descriptor cache). The fault couples two
rows: a write that turns row 40 from all zeros to all ones also sets bit 0 of
row 20. Only BIST writes a whole row of ones over a row of zeros, so traffic
never meets the fault.

March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) finds this
fault in exactly one place: the fourth element raises row 40 before it reads
row 20. An engine that skips reads, stops early, or turns back before row 0
in a downward element passes the macro. The bench reads the same plusarg and
expects ``bist_fail`` to name exactly the faulty macros after every BIST that
ran to its end.

Scoreboard
~~~~~~~~~~

The queue model applies each fill-port operation at its transfer and takes
each packet at the transfer of its first beat, in packet order. A fill to a
disabled queue is dropped. A packet takes all the buffers it needs at once
while their slots are ``CACHED``. It stops on an ``AWAIT`` slot until a fill
or notice changes that slot, and the packets behind it wait too. Every host
write that the taken buffers give goes into one ordered list of expected
writes. The last write of a full buffer is held open until the next slot is
known, and it then gets ``hw_eop`` and ``hw_error`` if that slot is
``EMPTY``, or if the queue's generation has changed since the packet took its
first buffer. In the second case the slot is left as it is, so a fill of the
new generation stays cached for the next packet.

A fill-port operation and a packet of one queue whose first beat is less
than 8 cycles from the operation's transfer may be applied in either order.
For fills and notices both orders give the same writes, so the model needs no
choice there. We keep configuration of a queue at least 8 cycles away from
its packets.

For reports the model keeps, per queue, the buffers taken since the last
report, the buffers taken before the last configuration and the
configurations that no ``qr_flush`` report has covered yet. A configuration
moves the count of taken buffers to the second figure.

- A report with ``qr_flush`` covers every open configuration transferred at
  least 8 cycles before the report was offered. A configuration transferred
  less than 8 cycles before it may or may not be covered, so one more
  ``qr_flush`` report may follow for it. The count must not exceed the
  buffers taken since the last configuration, and the buffers taken before
  it are then dropped for good.
- A report without ``qr_flush`` while a configuration is open must have been
  offered less than 8 cycles after that configuration's transfer, and its
  count comes from the buffers taken before it.
- Any other report counts against the buffers taken since the last report.
- A configuration applied while ``qr_valid`` is held low by ``qr_ready``
  allows the queue two reports that break the timing rules above, because
  the port and the spare register behind it hold reports that were chosen
  before it. One of them can be the ``qr_flush`` report of an earlier
  configuration, so a second ``qr_flush`` report follows for the later one.
  The counts are still checked.

Every taken buffer must be reported and every configuration covered by the
time the run checks the slice idle, so the counts add up exactly.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Host writes
     - a write differs from the head of the expected list in queue, line
       address, ``hw_first``, ``hw_last``, ``hw_sop``, ``hw_eop``, ``hw_error``
       or any byte from ``hw_first`` to ``hw_last``, leaves before its flags
       can be known, is offered while none is expected, or is missing when the
       run checks the slice idle
   * - Drops
     - ``st_drop_count`` differs from the model at a checkpoint, falls, or
       counts more drops than the packets so far allow
   * - Reports
     - ``qr_count`` is above D, is 0 without ``qr_flush``, or breaks the
       accounting of "Scoreboard", a ``qr_flush`` report comes with no
       configuration open, or buffers taken or configurations applied are
       still unreported 2,000 cycles after the slice went idle
   * - Report drain
     - with D buffers taken on each of 32 queues while ``qr_ready`` was low,
       the reports take more than 80 cycles after it rises, or more than 34
       transfers
   * - Report time
     - in ``latency``, a take's report is not offered within 10 cycles of the
       transfer of the beat that made the take, or a take of the run is not
       timed
   * - Pauses
     - ``pl_ready`` is low with a beat offered and no reason below
   * - Fill port
     - an operation waits more than 4 cycles outside reset, a sweep and BIST
   * - Handshakes
     - ``hw_*`` or ``qr_*`` (with ``qr_flush``) changes or is withdrawn before
       its transfer
   * - Reset, sweep and BIST
     - a ready or valid output is high in reset (from the second edge), in
       the clearing sweep or while ``bist_busy`` is high, the readys are still
       low after ``bist_busy`` fell or with ``bist_busy`` low from the second
       cycle after the release of ``rst_n``, the readys stay low for 5,000
       cycles,
       ``bist_busy`` does not rise within 8 cycles of ``bist_run``, or
       ``bist_fail`` after a BIST that ran to its end differs from the
       faulty macros of "Macro faults"
   * - ``bist_done``
     - it is low after a BIST that ran to its end while ``bist_run`` stays
       high or after it has fallen, or it is high after a stopped BIST, after
       a reset that no finished BIST preceded, or halfway through a BIST
   * - Unknown values
     - after reset, a control output, a field of a valid host write or
       report, or a valid byte of a host write is X or Z
   * - Watchdog
     - no transfer happens for 5,000 cycles while work is left, or a run
       passes 400,000 cycles

``pl_ready`` is judged in every cycle in which a beat is offered, and may be
low only while one of these holds, as section "Queue state in a slice" of
*Aspiring-RXP interface* lists:

- reset, the clearing sweep or BIST runs (``bist_busy`` high, or the readys
  not yet risen after them), or ``bist_run`` rose in the last 8 cycles;
- a host write was refused by ``hw_ready`` and ``hw_valid`` has not been low
  since, so the writes are still held up;
- the model has a packet stopped on an ``AWAIT`` slot, or the fill or notice
  that ended such a stop was transferred at most 16 cycles ago;
- the beat offered is the first of a packet whose head slot is ``AWAIT``, or
  the first beat of a packet whose queue had a fill or notice transferred
  less than 8 cycles ago, until 16 cycles after that operation;
- a beat that ended two host writes (the last byte of both writes lies in
  that beat) was transferred at most 16 cycles ago and has not yet been
  used for a pause; each such beat allows one pause cycle.

The bench reports the longest fill wait and the number of pauses that
two-write beats allowed on ``NOTE`` lines. The 2 cycles after the release of
``rst_n`` and the 8 cycles after ``bist_run`` rises are the bench's own
bounds for ``bist_busy`` to rise, because the specification gives none.

The report drain bound follows from "Reports never hold up the stream". The
stream can take a buffer every second cycle (64-byte packets), so the report
port must keep that pace. The 32 queues therefore get 64 cycles and 16 more
for the report pipeline. Two of the reports may have been chosen before the
last take of their queue, while ``qr_ready`` was still low, and carry part of
its count, so 34 transfers are allowed.

The report time bound is that of *Aspiring-RXP interface*, section "Latency
and throughput", for a slice with nothing else to report. ``latency`` waits
for each packet's report before it sends the next, and its later rounds
alternate between the lowest and the highest report groups left, because a
report search that steps through groups it need not visit misses the bound
only when it has many groups to climb.

Test plan
---------

Every run starts with a reset and ends by waiting for the slice to go idle
and checking the drop count and the reports. A run passes when its last line
is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 12 36 30 22

   * - Run
     - Cases
     - Checks beyond the common ones
     - Covers
   * - ``workload``
     - 512 queues, 2 KB buffers, lengths uniform from 64 to 1,518 bytes, random
       queues, one beat a cycle offered, ``hw_ready`` high, 20,000-cycle
       window
     - ``FIGURE throughput_gbps``, ``workload_start_ns`` and
       ``workload_end_ns``
     - DR-13, throughput target
   * - ``latency``
     - 64-byte packets, one at a time, at all 64 line offsets, D times each,
       the first round in ascending report groups and the later ones from
       groups 0 and 15 inward in turn
     - ``FIGURE latency_cycles``, all packets measured, report time
     - DR-5, latency target
   * - ``peak``
     - every cache filled first with line-aligned buffers, so that no beat
       ends two writes, then 64-byte packets with random payload to every
       queue D times in random order, back to back
     - one beat transferred in every cycle of the window,
       ``FIGURE peak_start_ns`` and ``peak_end_ns``
     - DR-3, peak-power workload
   * - ``minsize``
     - 64-byte packets to random queues for 10,000 cycles
     - ``FIGURE minsize_gbps``
     - DR-3, SR-2
   * - ``buffers``
     - every size code with odd, page-end and 4 GB-boundary buffers and rings
       of 2 to 8 entries; a buffer that ends inside a line, so that one beat
       ends two writes, followed by a first beat that ends a line; 1,518
       bytes into 256 and 512-byte buffers; packets that run out of buffers
       after a pause, without a pause and after two buffers; the same queues
       after a doorbell
     - writes cut at lines, buffer ends and pages; ``hw_eop`` with
       ``hw_error``
     - DR-1, SR-4, "Buffers", "Host writes"
   * - ``hazards``
     - D + 1 back-to-back packets to one queue; packets to the four queues of
       one state row two cycles apart; a third packet past the ring's end;
       completions out of order and reversed; a first packet 8 cycles after
       enable; fills 12 cycles after reports, landing close to packets
     - pause only on ``AWAIT``, slot from the fill's slot
     - SR-1, DR-2, "Where requests meet"
   * - ``config``
     - a packet to a queue never enabled, before and after a fill of its
       generation; an empty ring, then a doorbell; a new ring while
       completions of the old one are in flight; a disable with completions
       in flight, then fills of the new generation to the disabled queue; a
       stale notice, a fill to a cached slot and a notice naming cached
       slots; every size code; a generation that wraps (19 configurations in
       a row); a queue configured again with buffers unreported and reports
       held; a report on offer across a disable and enable, with packets
       before the ``qr_flush`` report; a 600-byte packet waiting for its
       second 256-byte buffer while its queue is configured with a new
       generation 17 cycles after its first beat, then a fill of slot 0
       with the new generation and a 200-byte packet; then a reset and the
       ``reconfig`` sequence below
     - stale fills dropped (D of them counted), fills to a disabled queue
       dropped, drops counted, ``qr_flush`` reports and their counts; the
       waiting packet cut short at its first buffer and the next packet
       written whole into the new buffer
     - DR-2, DR-4, SR-2, CR-7, "Fill port operations"
   * - ``reconfig``
     - the second part of ``config``, which can also be run alone with
       ``+test=reconfig``. Eight rounds on eight queues with ``qr_ready`` held low: 1 or D
       buffers taken, then a disable and an enable (or a ring, a doorbell
       and an enable) applied back to back, in two rounds twice with one
       buffer taken in between, then 0, 1 or D buffers taken before the
       reports are let go. In every second round two other queues take a
       buffer first, so that their reports fill the port and the spare
       register.
     - the queue's reports before its last ``qr_flush`` report are at most
       two (none with the fillers) and count no more than the buffers taken
       before the last configuration; from the last ``qr_flush`` report on
       the counts add up to exactly the buffers taken after it, with no
       second ``qr_flush`` report; with the fillers, the queue's only report
       is that ``qr_flush`` report, with count 0 where no buffer was taken;
       no report without ``qr_flush`` has count 0
     - CR-5, "Queue state in a slice"
   * - ``backpressure``
     - ``hw_ready`` random and held low for 1,500 cycles; gaps in the payload;
       ``qr_ready`` held low for about 1,500 cycles with full caches, then
       with packets that need a refill; D packets to each of queues 64 to 95
       (one group of the report search) with ``qr_ready`` low, then released;
       bursts of 3 to 10 back-to-back 64-byte packets while ``hw_ready`` is
       held low, so that several takes are resolved before the oldest leaves;
       both sides random
     - no pause while reports are held and slots are cached, report drain
     - "Reports never hold up the stream"
   * - ``reset``
     - ``rst_n`` in mid-traffic, under long ``hw_ready`` backpressure, and for
       one cycle with reports held, each with a packet and a configuration
       offered through the sweep
     - no stale write or report after reset, first transfer served
     - DR-12, "Resets, BIST and sweeps", "Where requests meet"
   * - ``bist``
     - run with ``+sram_fault=fakeram_256x64``: BIST to the end with a
       transfer offered throughout; ``bist_run`` falling after the end; BIST
       stopped halfway, then started again and run to the end; ``rst_n`` in
       mid-BIST with ``bist_run`` held high
     - readys low while ``bist_busy``, ``bist_done`` after each, ``bist_fail``
       of the four descriptor macros and not of the cache state,
       ``st_drop_count`` kept across BIST, no second BIST after the reset,
       traffic afterwards
     - DR-6, "Resets, BIST and sweeps"
   * - ``shift``
     - run with ``+sram_fault=fakeregfile_128x64``: ``test_mode`` and
       ``scan_en`` high for 400 cycles of a 5 ns clock with random
       ``scan_in``, then a reset, traffic and a BIST to the end
     - traffic after the reset and after BIST, ``bist_fail`` of the cache
       state alone, ``FIGURE shift_start_ns`` and ``shift_end_ns``
     - shift workload, DR-6
   * - ``vectors``
     - replay of the reference model's operations, with reports taken and
       not answered
     - every write also against the reference model's list
     - "Fill port operations", "Host writes"

Vectors
~~~~~~~

The ``vectors`` run reads ``tests/cases/slice_vectors/ops.hex``,
``writes.hex`` and ``expected.txt``, which the reference model writes.
Fill-port operations and packets are offered one after the other, each as
soon as the one before it was taken (a packet is taken with its last beat). A
wait operation waits until the slice is idle and then idles for its count.
Each host write is checked against the bench's own model and against the
next entry of ``writes.hex``, including the packet's seed in bits 31:0, so
the run also fails when the two models disagree. At the end ``st_drop_count``
must equal the count in ``expected.txt``. A missing file, an entry count that
differs from the entries, or vectors made for another D fail the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``throughput_gbps``
     - ``workload``
     - accepted beats of packets neither dropped nor cut short, times 256
       bits, over the window in cycles, at 1.0 GHz
   * - ``latency_cycles``
     - ``latency``
     - largest count of rising edges from a first beat's transfer to its first
       host write's transfer
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``peak``
     - edges of the first and last beat of the peak window
   * - ``peak_beats``
     - ``peak``
     - beats in the peak window, two for each of the D packets per queue
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - edges that open and close the throughput window
   * - ``minsize_gbps``
     - ``minsize``
     - rate of 64-byte packets to random queues, counted as throughput. The
       bench's top answers every report after the round trip with no limit on
       requests, so this is the slice's own bound. The request port of the
       top lowers it further, as *Reference model* derives.
   * - ``shift_start_ns``, ``shift_end_ns``
     - ``shift``
     - the window of shift at the 5 ns clock
   * - ``bist_cycles``
     - ``bist``
     - cycles from ``bist_run`` to the end of the sweep
   * - ``cycles``
     - every run
     - length of the run

Results
-------

These figures come from the last runs at seed 1 with the plusargs of the
design description (``+sram_fault`` in ``bist`` and ``shift``), in Verilator
and in the four-state simulator, against the slice RTL that reports
``qr_flush``. Both simulators printed the same lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``throughput_gbps`` 256.0, ``workload_start_ns`` 2684.5,
       ``workload_end_ns`` 22684.5, ``cycles`` 22773
   * - ``latency``
     - pass
     - ``latency_cycles`` 8, ``cycles`` 2452, every report offered 10
       cycles after its take
   * - ``peak``
     - pass
     - ``peak_start_ns`` 2185.5, ``peak_end_ns`` 4232.5, ``peak_beats`` 2048,
       ``cycles`` 4257
   * - ``minsize``
     - pass
     - ``minsize_gbps`` 150.7, ``cycles`` 12499
   * - ``buffers``
     - pass
     - ``cycles`` 7258
   * - ``hazards``
     - pass
     - ``cycles`` 8114
   * - ``config``
     - pass
     - ``cycles`` 14970, of which 9064 before the ``reconfig`` sequence
   * - ``backpressure``
     - pass
     - ``cycles`` 12622
   * - ``reset``
     - pass
     - ``cycles`` 7715
   * - ``bist``
     - pass
     - ``bist_cycles`` 2696, ``cycles`` 17310
   * - ``shift``
     - pass
     - ``shift_start_ns`` 1013.5, ``shift_end_ns`` 3013.5, ``cycles`` 7526
   * - ``vectors``
     - pass
     - ``cycles`` 4049

An earlier reading of the specification allowed the two-write pause only in
the cycle right after the beat, and five runs failed on pauses 3 to 10 cycles
later, when the write path emits the two writes. The specification now
allows one pause cycle for each such beat within 16 cycles, and all twelve
runs pass (``make bench-slice``, seed 1).

The ``reconfig`` run was added later and has been run in Verilator only, by
sign-off's bench step (16 of 16 items passed) on the slice RTL with the
report registers cleared by the sweep. Two changes of the report block,
run in its place, make it fail:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing line of the run's own check
   * - a configuration sets the flush mark but keeps the count
     - ``queue 107: reports from the qr_flush report on count 3 buffers, 1
       were taken after the last configuration``
   * - a flush mark with a count of 0 is not reported
     - ``queue 241: no qr_flush report after its last configuration``

Before the reading on held reports in "Scoreboard" was added, ``reconfig``
failed on the current RTL with ``qr_flush report for queue 174 with no
configuration applied since its last one``. The slice had put the
``qr_flush`` report of the first enable into its spare register while the
port was held, and sent a second one for the later configuration.

The ``config`` figure includes the case of a new generation while a packet
waits between buffers, which has been run in Verilator only so far. The
other eleven runs printed the same figures after the top model's second
look was added. With the cache-state block from before the generation rule
in place of the current one, ``config`` fails: the waiting packet takes the
new buffer and its write at byte 192 lacks ``hw_eop`` and ``hw_error``.

Sign-off's bench step takes at most 12 runs, so ``reconfig`` is no longer an
entry of the design description. The ``config`` run resets the slice after
its own last check and then runs the ``reconfig`` sequence, which keeps all
of its checks. The ``config`` figure above comes from that run, in Verilator
only, and it took 0.24 seconds of simulation, well inside the bench's time
limit. Sign-off's lock, design, bench, coverage and mutant steps passed with
these lines:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 187 s
         lines: 99.164 % (at least 90), 830 of 837 covered
         branches: 98.056 % (at least 90), 353 of 360 covered
   PASS  mutants      2 of 2 items passed, 727 s
         all: 96.667 % (at least 85), 29 of 30 caught (1 others proved
         equivalent, 2 set aside)
         control: 80 % (at least 70), 16 of 20 caught (1 others proved
         equivalent)

Mutation check
~~~~~~~~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules of the slice and
20 more in its control logic, and the bench must catch 26 and 14 of them. It
caught only 13 of the control mutants at first. The survivors needed a take
queue with several resolved takes behind its oldest one (the descriptor
registers' clock-gate enables, mutants 6, 100 and 101) and a BIST that has a
fault to find (the engines' read checks and element sequence, mutants 16, 21
and 107). The ``backpressure`` run now sends short packets behind held host
writes, and the ``bist`` and ``shift`` runs use faulty macro models.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 26 of 30
     - 29 of 30
     - 26
   * - control logic
     - 13 of 20
     - 16 of 20
     - 14

Five mutants survive. As far as we can tell, none of them breaks a rule of
the specification that a bench can check. The last draw, with ``reconfig``
inside ``config``, gave the same counts, and its survivors are the same five
changes, numbered 0, 90, 100, 103 and 108 in that draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 0
     - the report search always takes the lowest pending queue of a group
       instead of the next one after the last report
     - only the order and timing of reports change. ``backpressure`` drains
       its report group in 36 cycles instead of 34, inside the bound of 80
   * - 90
     - the first stage of ``change_valid`` loses its reset
     - it is written on the first edge after reset, before any report can be
       chosen
   * - 99
     - bit 9 of the beat count within a buffer is held at 0
     - the count reaches 512 only on the last beat of a 16,383-byte packet
       in a 32 KB buffer, where it is no longer used. ``config`` sends that
       packet
   * - 102
     - the report search always sees a pending group
     - a report can be chosen up to two cycles earlier, and the stale check
       still covers it
   * - 106
     - the last March C- element writes 0 after each read
     - BIST takes 256 cycles longer and finds the models' fault just the
       same. The specification gives no BIST length

Running the benches
-------------------

``make bench-slice`` builds the bench in Verilator and runs all twelve runs
from the project's root, each with ``+test=NAME +seed=1 +period_ns=P``.
``make bench-slice-sim`` runs the same list in the four-state simulator
(``tools/sim.mk``). The sources, the runs, the time scale (``1ns/1ps``) and the
period ``P`` of the first clock are read from ``designs/rxp_slice.json``, as
sign-off reads them, and a description that cannot be read stops both
targets. Both print a line for each run, its figures, and a count of passed
and failed runs, and keep the logs in ``build/tb_slice/`` (``SLICE_BENCH_DIR``
moves them). The twelve runs took 2.6 seconds of simulation in Verilator in
the last sign-off bench step (``config`` 0.24 seconds) after a build of about
80 seconds. The four-state simulator took about 10 seconds for the runs as
they were before ``reconfig`` was added.
The ``bist`` and ``shift`` runs find their faulty macros only with the
``+sram_fault`` plusargs of their entries in the design description. Without
them the bench expects fault-free macros.

A single run takes these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run
   * - ``+seed=N``
     - 1
     - seed of the stimulus
   * - ``+period_ns=P``
     - 1.0
     - clock period (the shift run uses five times it)
   * - ``+cycles=N``
     - 20,000
     - window of the workload run
   * - ``+trace``
     - off
     - a ``TRACE`` line for every packet, fill-port operation, host write and
       report
   * - ``+sram_fault[=NAMES]``
     - off
     - the fault of "Macro faults" in every macro model, or in the models
       named

Readings of the specification
-----------------------------

Where *Aspiring-RXP interface* leaves a point open, the bench takes it as
follows.

- The writes are held up by ``hw_ready`` from a refused write until
  ``hw_valid`` is next low.
- ``pl_ready`` is not judged while no beat is offered.
- The slice may refuse the first beat of a packet whose head slot is
  ``AWAIT``, or take it and pause later.
- A configuration takes effect for reports within 8 cycles of its transfer,
  as it does for packets. A report already offered at that time still
  arrives without ``qr_flush`` and may carry buffers taken before the
  configuration, which the top then ignores.
- ``bist_done`` is not judged after a reset that followed a finished BIST,
  nor while BIST or its sweep runs, except halfway through a BIST, where it
  must be low.
- ``bist_run`` falling after BIST has finished starts nothing, and
  ``bist_done`` stays high.

What is not checked
-------------------

- Scan chains and ``scan_out``, which are not stitched in RTL.
- Faults other than the one coupling fault of "Macro faults", and the
  length of BIST, which the specification does not give.
- The order in which pending queues are reported, and when a report leaves,
  beyond the drain bound and the report time in a quiet slice.
- Saturation of ``st_drop_count`` at 65,535.
- Beat streams that break the payload rules.
- Host-write bytes outside ``hw_first`` to ``hw_last``.
- Fill-port operation 3, slots of D or above, and notices naming more than D
  slots.
- Configuration of a queue less than 8 cycles from one of its packets,
  where the order is free, and configuration while a packet waits for its
  first buffer.
- Whether a second ``qr_flush`` report comes for a configuration transferred
  less than 8 cycles before the first one was offered, which may have
  covered it.
- A fill cached on a disabled queue that a later configuration clears before
  any packet could use it, which no port shows.
- Latency of packets longer than 64 bytes.
- ``trst_n``, the TAP and the other top ports, which the top bench covers.

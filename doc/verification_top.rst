Aspiring-RXP top verification
=============================

The top bench ``rxp_top_tb`` checks ``rxp_top`` at its ports against
*Aspiring-RXP interface* alone. It stands in for everything around the block:
the packet buffer on the four ``pl_*`` streams, the host on ``hw_*``, ``dr_*``
and ``cp_*``, and the tester on the TAP and the scan controls. A scoreboard
predicts every host write, drop and descriptor request from the configuration
and the packets that the bench itself sends, and every run ends with
``BENCH PASS`` only if no check failed.

The bench runs at the ``DESC_PER_QUEUE`` (D) of ``rxp_pkg`` and takes the
clock period from ``+period_ns``. It builds in Verilator and in the four-state
simulator from the same files, and a given ``+seed`` gives the same stimulus
and the same figures in both.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rxp_top_tb.sv``
     - clocks, port drivers, monitors, reset, BIST and scan watches, TAP
       access and the twelve runs
   * - ``tb/rxp_top_tb_pkg.sv``
     - host model (ring memory, completion stream, configuration packets) and
       scoreboard, random source

Inputs change on the falling edge of ``clk``, and the monitors sample every
port on the rising edge, so a transfer is seen on exactly the edge at which
the top takes it. ``tck`` runs at 20 ns with its own phase. The bench uses its
own random source, seeded from ``+seed``, so the runs do not depend on the
simulator's generator.

Host model
~~~~~~~~~~

The host keeps a ring in its own memory for every queue it configures. Before
a doorbell it writes the new descriptors into the ring, and it never writes an
entry that the top has not read yet. It answers each descriptor request from
that memory, with the request's tag and count, by default in order 256 cycles
after the request. Lanes past the count carry random data, and so do
``cp_tag`` and ``cp_count`` of configuration packets. A run can hold
completions, give chosen requests their own delays, spread delays at random,
limit the number of reads outstanding (the host's tags), and hold ``dr_ready``
or any ``hw_ready`` low.

Buffer addresses are unique for each queue, ring and index, so a buffer used
out of ring order, from an old ring or from another queue never matches. A
queue's buffers are aligned to a line, at any byte, a few bytes before a 4 KB
page boundary, a few bytes below a 4 GB boundary, with the top address bits
set, or at a fixed offset.

At a core reset the host stops its completion stream when ``rst_n`` falls
and drops its outstanding reads before it releases ``rst_n``. The monitors
count no write, request, payload beat or completion while ``rst_n`` is low.

Macro faults
~~~~~~~~~~~~

The macro models in ``sim/`` hold a fault when the run has ``+sram_fault``
(every model) or ``+sram_fault=NAMES`` (the models in the comma list). A write
that turns row 40 from all zeros to all ones also sets bit 0 of row 20, which
only BIST does and which March C- finds only in its downward r0 w1 element.
The bench reads the same plusarg and maps the models to the ``BIST_STATUS``
fail bits. At D = 2, bit ``5s`` is the cache state of slice ``s``
(``fakeregfile_128x64``) and bits ``5s + 1`` to ``5s + 4`` are its descriptor
macros (``fakeram_256x64``). Bits 20 to 23 are the ring index macros
(``fakeram7_256x256``) and bit 24 is the completion buffer
(``fakeram7_64x256``).

Scoreboard
~~~~~~~~~~

The scoreboard keeps the top's state of every queue as the rules of
*Aspiring-RXP interface*, section "Descriptor rings at the top", give it from
the configuration packets and requests seen at the ports. A packet's outcome
is decided at the transfer of its first beat, under these rules:

- a disabled queue drops the packet;
- the packet's buffers are the descriptors at the queue's next unused
  indices, in ring order, as long as each index is below the producer index;
- the first index at or past the producer ends the packet there, as a drop
  when it is the first buffer and as a cut (``hw_error``) otherwise.

These rules hold once a configuration has reached the slice and a doorbell's
fills have landed, so every run leaves 24 cycles after a configuration packet
and 32 cycles after the fills of a refilled empty slot before it sends a
packet to that queue. The bench fails a run that breaks this itself, so a
race in the stimulus cannot pass as a design fault. A packet that finds its
slot ``AWAIT`` may pause, and the bench only checks that it is then served
with the right buffer.

One case of ``config`` does judge a pause. After an enable with one
descriptor posted, the request reaches the producer below credit, and the
look that follows it sends the ring-empty notice for slot 1 long before the
packet arrives. The buffers are line aligned, so no beat makes two writes,
and ``pl_ready`` has no reason to fall while that packet is offered.

The case does not tell the top with that look from the top without it. The
ring-index block without the second look, run in its place, passes it too.
The ``qr_flush`` report that follows the enable makes the top look at the
queue as well. Holding the request at ``dr_ready`` until that report had
been taken did not change the outcome.

Configuration behind an open flush report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CR-5 needs a ``qr_flush`` report that is still in the slice when a second
configuration of its queue is sent. In an idle slice that report leaves a
few cycles after the configuration, so ``reconfig`` delays it as follows:

- The slice's report search takes the groups of 32 queues in turn and, when
  its last report came from another group, the lowest pending member. Each
  target queue is the last member of its group, and the traffic keeps the
  members below it and the other group pending.
- The repeated doorbells keep the ring index busy, so it takes the slice's
  reports more slowly.
- The queues of the active slice get their completions after 8 cycles, the
  targets after 4.

A configuration is sent only once the packet before it has left as host
writes. A first beat can be taken at the top's port and still wait in the
slice behind a paused stream, and a configuration sent after the port
transfer can then reach the slice first. We timed the second configuration
from the port transfer at first, and the packet then took a buffer of the
later enable, so the credit check failed without a design fault.

A ring or enable packet that finds its queue's flush window open is held
at the head of the completion stage until the flush report, and the stage
still takes one packet behind it, so ``cp_ready`` does not show the hold by
itself. After each group of configuration packets the run therefore sends
two packets without effect (operation 0) to the same queue. The transfer of
the second one shows that the held packet has been applied, and the queue's
settling time of 24 cycles is counted from there. Timed from the transfer
of the held packet instead, a packet reached the queue while the enable was
still held and was dropped (``drop count 1, at most 0 predicted``).

The run prints, for each round, how long the configuration packets waited
at the head of the stream. A top that holds the disable or ring packet
until the flush report is in shows a wait there, and this is the only sign
at the ports that a round met an open flush report. The credit check in
"Checks" is what fails when the early flush report closes the later
window.

Host writes are built one buffer at a time, when the first write of that
buffer arrives, because a later buffer's descriptor may be read only after
the packet has started.

A request made just before a disable or ring packet can leave after it. The
scoreboard accepts it for 16 cycles if it matches the old state exactly, and
on the same ring it moves the re-enabled queue's indices past it, as the top
counted it when the enable arrived.

Held configurations
~~~~~~~~~~~~~~~~~~~

The cases of *Aspiring-RXP protocol models*, section "Testbench cases",
that involve a held packet run as phases of existing runs. Where the ports
show it, a case makes sure that it reached the state it is written for and
fails with a message naming the case when it did not, so that a change of
the RTL's timing cannot turn it into one that passes without testing
anything.
In an idle block a ring packet, a doorbell and an enable of one queue sent
back to back hold the stream for about 17 cycles. The completion stage
takes one packet behind the held enable, so the bench sends two packets
without effect after it, and the second one waits at the port for as long
as the enable is held.

- *BIST during a hold* (``bist``, CR-5.1). The start bit is shifted in and
  the TAP is left in Update-DR, so the write that starts BIST lands on a
  known ``tck`` edge. The three packets and the two probes are offered 20,
  12 and 4 cycles before that edge, one BIST run each. BIST must reach done
  with the expected status within 30,000 cycles, and the probes must be the
  first transfers after it. The run counts a start as landing in the hold
  when the second probe was still waiting as the readys fell, and fails
  when none did. After BIST the three queues are disabled with generation 0,
  so none of them is fetched until it is configured again.
- *Configuration held for the flush report* (``config``, CR-5.2). A
  disabled queue of slice 1 with 4 descriptors posted on an 8-entry ring is
  enabled, and a ring packet with a new base and a 4-entry ring of 256-byte
  buffers follows at once, then a doorbell of 3 and a second enable. The
  other queue of the same ring-index row and a queue of slice 2 are
  configured right behind. All ten packets must be taken within 2,000
  cycles, which a held op that kept ``cfg_busy`` set would stop, and some
  packet must have waited behind the held ring packet. The held packet
  changes nothing, so the request that the first enable makes meanwhile
  must read the old ring exactly as before, and the scoreboard accepts it
  as a late request for as long as the hold lasts instead of the usual 16
  cycles. The new ring must then be read exactly once before its first
  packet, D descriptors from its position 0, with the generation of two
  ring packets in the tag, which a held op applied twice would raise. Seven
  packets of one buffer then wrap the new ring, and the scoreboard checks
  each buffer against the new ring's order.
- *Core reset during a hold* (``reset``, CR-5.5). The bring-up packets of
  a queue of slice 0 go back to back, and ``rst_n`` falls once the second
  probe has waited 8 cycles behind the held enable. After the sweep a
  doorbell alone must not make the queue fetch, and a packet to it is
  dropped. A new ring, doorbell and enable then serve packets with
  generation 1 in the tags, and traffic on eight queues of each slice
  follows.
- *Report across BIST* (``bist``, CR-5.6). Two queues of slice 1 are
  enabled as BIST starts, so that both flush reports are made after the top
  has stopped taking reports and wait in the slice's report registers. The
  first queue's ring packet, doorbell and enable go back to back, and the
  start lands while the enable is held, as in CR-5.1. The enable of the
  second queue, whose ring packet went long before, follows at once. The run
  fails when all five packets were taken before the readys fell. The second
  queue's new ring packet, a ring packet of a slice 0 queue, its enable, its
  doorbell and three probes wait through BIST, and the ring packet must be
  the first transfer after it. The slice 0 packet gives slice 1's ring index
  a free cycle between the ring packet and the enable, in which a report
  kept through the sweep would close the new window. The enable must then
  hold the stream for at least 8 cycles, until the new ring's own flush
  report. The stream takes two packets behind a held enable, so the third
  probe shows the hold at the port. Seven packets then wrap the new 4-entry
  ring under the credit and buffer checks. Slice 0 meanwhile has a packet
  whose host writes are held until 500 cycles after the readys fell.
- *Reconfiguration under load* (``workload``, CR-5.3). After the
  throughput window the four streams keep running to random queues, and
  one queue per slice at a time (queue 511, then queue 479) is brought up
  again or disabled and enabled again, with two probes behind it. The run
  prints the longest time that ``cp_ready`` was low with a transfer
  offered while these packets were in the stream, once for the workload's
  lengths and once for minimum-size packets. *Aspiring-RXP interface*
  estimates 1,000 to 2,000 cycles behind a backlog of a few hundred
  queues' reports but states no bound, so the figure is only printed.
- *Hold behind a report backlog* (``workload``, CR-5.3). The run then
  builds that backlog in slice 0. Minimum-size packets take a buffer of
  every queue of the slice but queue 511, in random order with the other
  members of queue 511's group last, while doorbells that repeat the
  producer index keep the slice's ring index busy. The slice's report search
  takes the pending groups in turn, one member each, so queue 511 comes late.
  Queue 511 is then disabled and enabled again, and the enable is held until
  the disable's flush report. The longest time that ``cp_ready`` is low with
  a transfer offered is printed as ``FIGURE config_hold_max_cycles``.

The ``shift`` run ends with a check of the reset synchronizer. Test mode
holds the core released, and *Aspiring-RXP integration notes*, section
"Resets", says that the synchronizer lets the core out of reset two
``clk`` edges after ``rst_n`` rises. The run pulses ``rst_n`` in capture
mode and drops ``test_mode`` half a cycle after the first edge that follows
the release. The core is then still in reset at the second edge, so every
ready must fall within 16 cycles and rise again after the clearing sweep.

The ``config`` and ``workload`` runs also print the longest look latency
(CR-8). A queue waits for a look from the cycle in which the rules of
"Descriptor rings at the top" let it be fetched until its next request.
Consumption counts from the first host write of each buffer, because the
top learns of a take only from the slice's report. The figure therefore
includes the time an enable was held. No bound under load is stated, so it
is only printed. The bench of release 1.1 checks its look bound at the
ports (see "Release 1.1").

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Host writes
     - a write differs from the next expected write of its stream in line
       address, ``hw_first``, ``hw_last``, ``hw_queue``, ``hw_sop``,
       ``hw_eop``, ``hw_error`` or any byte from ``hw_first`` to ``hw_last``,
       uses a buffer before its completion was taken, arrives while none is
       expected, or is still missing when the run settles
   * - Buffers
     - a packet uses a descriptor other than the next ones of its queue in
       ring order, or one from an earlier ring or generation
   * - Drops
     - ``st_drop_count`` differs from the prediction when the run settles,
       falls, or counts more drops than the packets so far allow
   * - Requests
     - ``dr_addr`` is not ``base + 8 * (fetch mod size)``, the count is outside
       1 to D or passes the producer, the credit or the ring end, the tag
       names the wrong generation or next slot, a disabled queue is read, or
       ``fetch`` differs from ``min(producer, credit)`` when the run settles
   * - Handshakes
     - ``hw_*`` or ``dr_*`` changes or is withdrawn before its transfer, or a
       control output or a field of a valid write or request is X or Z after
       the first reset
   * - Reset and sweep
     - a ready or valid output is high from the fifth edge of ``rst_n`` low
       until every ready has risen, or a valid is high before every ready has
       risen
   * - BIST
     - once every ready is low a ready rises and falls again, a valid is
       high, a request leaves more than 16 cycles after the start bit was
       written, the readys fall with completions outstanding, the status
       shows pass before done, or from done on its fail bits differ from the
       faulty macros or pass is not set exactly when there are none
   * - First transfer
     - a transfer offered through the sweep or BIST is not taken on the first
       edge at which its ready is high
   * - Peak window
     - a stream misses a beat inside the window
   * - Report path
     - in ``latency``, the request for a packet's queue leaves on ``dr_*``
       more than 17 cycles after the packet's first beat, plus one for each
       request of another slice in between, or a packet goes untimed because
       it takes more than one buffer, its queue's ``fetch`` is not at its
       credit and below its producer, another take of its slice still waits
       for its request, or a configuration packet is on its way
   * - Credit
     - a request takes the descriptors requested since the queue's last
       enable past the descriptors consumed since then plus D. The message
       gives both counts
   * - Slot past the producer
     - in the case of ``config`` with one descriptor posted, the packet that
       needs the second slot pauses its stream at all or is not written
       within 2,000 cycles, or the queue makes a second request before its
       next doorbell
   * - Scan
     - with ``test_mode`` high, ``shift_phase`` does not follow the old mode
       in the cycle in which ``scan_en`` changes, is high in any of the 8
       cycles after it or in capture, is not high on the first edge of a
       round after that hold-off when ``scan_en`` rose, or in steady shift is
       not high once in every five cycles
   * - Held configuration
     - a case of "Held configurations" does not reach the state it is
       written for, its packets are not all taken within 2,000 cycles, the
       held queue makes other requests than its new ring allows, a queue
       whose held enable was lost in a core reset is fetched after it, or the
       enable after BIST in the case of CR-5.6 holds the stream for fewer
       than 8 cycles
   * - Release in test mode
     - with ``test_mode`` dropped one edge after ``rst_n`` rose, the readys
       do not all fall within 16 cycles, or do not rise again within 20,000
   * - Watchdog
     - a run is still going after 200,000 cycles, or a wait for a settled
       state, a ready or a BIST status passes its own limit

Runs
----

Each run starts with ``trst_n`` and ``rst_n``, waits for the readys and then
configures what it needs. A set-up of many queues sends the ring packets and
doorbells of all of them before their enables, the slices in turn, so that
no enable finds its ring packet's flush window open and holds the stream.
Only ``backpressure`` sends each queue's three packets back to back, in both
of its set-ups, so that all 384 of their enables are held. The second one,
of the deep take queue, keeps the buffer placements under which several
takes are resolved before the oldest leaves, which the ring-first order
lost (mutant 108 survived it).

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Covers
   * - ``workload``
     - all 2,048 queues with 32-entry rings and 2 KB buffers, caches filled,
       then all four streams offered one beat a cycle for 40,000 cycles,
       lengths uniform from 64 to 1,518 bytes, random queues; then eight
       reconfigurations under the same load, four of them with minimum-size
       packets; then an enable held behind the reports of a few hundred
       queues of slice 0
     - DR-13, CR-5.3, CR-8, *Latency and throughput*
   * - ``latency``
     - one packet at a time in each slice, into cached buffers at offsets 0,
       1, 17, 31, 32, 33, 62 and 63, lengths 64 to 1,518 bytes, each packet's
       latency held to 12 cycles. Local queues 0 to 47 go in order, then
       queues 496 to 511 (report group 15) in turn with queues 0 to 15
       (group 0), each packet after the request of the one before. Report
       path checked
     - DR-5, *Latency and throughput*
   * - ``peak``
     - every queue's cache filled, then 900 minimum-size packets on each
       stream in random queue order, no queue more than D times, every stream
       held to one beat a cycle through the window
     - DR-3
   * - ``minsize``
     - minimum-size packets to random queues on all streams, 2,000 cycles to
       drain the caches, then the rate over 4,000 cycles
     - DR-3
   * - ``buffers``
     - every buffer size from 256 bytes to 32 KB; packets over several
       buffers; 4 KB page crossings; odd alignment; buffers across 4 GB and at
       the top of the address space; a ring across 4 GB; D + 1 buffers of 256
       bytes; a ring that runs out inside a packet, a drop after it and a
       refill; a request cut at the ring end; back-to-back packets to one
       queue and to one state row
     - DR-1, DR-14, *Buffers*, *Host writes*, *Where requests meet*
   * - ``config``
     - packets to a queue never configured, to a ring not yet enabled and to
       a disabled queue; a disable of a disabled queue; an empty ring then a
       doorbell; a first packet right after enable; a completion in flight
       while its queue is disabled, given a new ring and enabled (landing
       after an empty enable, during the new ring's reads, and while
       disabled); an enable without a ring at an odd fetch; enables again
       while a report may be on its way; back-to-back doorbells on one queue
       and on one ring-index row; unknown operations and a second enable;
       one descriptor posted below a credit of D, with 256-byte line-aligned
       buffers, then a 300-byte packet, a 64-byte packet and no doorbell, then
       a doorbell and three packets; a ring packet with a new base held
       behind an enable; then a core reset and the ``reconfig`` sequence
       below
     - DR-2, DR-4, CR-5.2, CR-6, CR-8, *Configuration packets*, *Queue
       state in a slice*
   * - ``reconfig``
     - the second part of ``config``, which can also be run alone with
       ``+test=reconfig``. Eight rounds, two per slice, on queue 31 or 63 of the slice, with
       minimum-size traffic on the slice's other queues 0 to 63 and
       doorbells that repeat the producer index sent back to back. In each
       round a packet to the queue, a disable and an enable (E1), a packet
       that takes E1's first buffer, then, as soon as its host writes are
       out, a disable and an enable or a ring, a doorbell and an enable,
       with completions queued behind them; three packets after each round
       and five per queue once the traffic has stopped
     - CR-5, *Descriptor rings at the top*
   * - ``order``
     - two requests of one queue completed in reverse order; random
       completion delays of 20 to 700 cycles with multi-buffer packets, the
       host posting more descriptors as the rings drain
     - *Descriptor rings at the top* (completions in any order)
   * - ``backpressure``
     - random ``hw_ready``, ``dr_ready`` and completion-stream gaps with gaps
       between beats; every ``hw_ready`` and ``dr_ready`` held low for 3,000
       cycles under traffic; bursts of 3 to 10 back-to-back 64-byte packets
       on every stream while its ``hw_ready`` is held low, so that several
       takes are resolved before the oldest leaves; ``dr_ready`` held low for
       2,500 cycles, with the host out of tags, while doorbells for both
       queues of one ring-index row wait and completions keep arriving
     - DR-15, *Where requests meet*
   * - ``reset``
     - ``rst_n`` alone in mid-traffic with reads outstanding, a packet and a
       configuration packet offered through the sweep; ``rst_n`` under 1,500
       cycles of ``hw_ready`` low, with no stale write after it; ``rst_n``
       while an enable holds the stream; traffic after each
     - DR-4, DR-12, CR-5.5, *Resets, BIST and sweeps*
   * - ``bist``
     - run with ``+sram_fault``: IDCODE after ``trst_n``, instruction capture,
       BYPASS; BIST started with reads outstanding, which it must wait for;
       status polled while busy and to done, with all 25 fail bits set; a
       packet and a configuration packet offered through BIST; traffic after
       it; three starts while an enable is held; one start with the host
       writes of slice 0 held back and two enables of slice 1 queues
       applied as it lands, then a ring packet and an enable of one of them
       offered through BIST
     - CR-5.1, CR-5.6, *Test access port*, *Resets, BIST and sweeps*
   * - ``bist_reset``
     - ``trst_n`` alone in mid-BIST, then traffic; ``rst_n`` alone in mid-BIST
       with the start bit still set, which must not start BIST again; a new
       start edge after a reset, which must, and passes with fault-free
       macros
     - DR-6, *Resets, BIST and sweeps*
   * - ``shift``
     - capture mode, then 2,000 cycles of shift with random ``scan_in`` on
       each group after its own edge, then falls and rises of ``scan_en`` at
       every offset from group 0's edge, then rises at every offset, each
       followed by a fall sampled on its first group 0 edge, then ``rst_n``
       pulsed in capture mode with ``test_mode`` dropped one edge after its
       release, then functional operation after a core reset
     - DR-11, *Scan and clock control*

Every take of ``latency`` finds its queue's ``fetch`` equal to its credit and
below its producer, so it leads to exactly one request, and the report path
is timed at the ports alone against the bound of *Aspiring-RXP interface*,
section "Latency and throughput". The jumps from group 0 to group 15 make a
slice's report search that steps through groups it need not visit miss that
bound, which queues 0 to 47 in order would not show. At seed 1 the run
prints ``report path: longest 20 cycles``, for a request that followed three
requests of other slices.
``make fault-cases`` runs ``latency`` of both benches on a copy of the RTL
with that fault (``tests/cases/faults``), and each run must fail with its
own message.

Sign-off's gate-level step, run alone at commit ``9bbdfeb`` on both levels
built from that tree, passed 24 of 24 runs at each level. Every
``latency`` run on the synthesized and final netlists printed the RTL's
figures (slice reports at most 10 cycles after their takes, top report
path longest 20 cycles). A whole sign-off has not been run on this bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
   * - ``throughput_gbps``
     - ``workload``
     - at least 1,020
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - window of the throughput figure
   * - ``latency_cycles``
     - ``latency``
     - at most 12
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``peak``
     - window of the functional peak, where all four streams run
   * - ``minsize_gbps``, ``minsize_packets_per_cycle``
     - ``minsize``
     - none stated, compared with *Reference model*, section "Minimum-size
       packets"
   * - ``shift_start_ns``, ``shift_end_ns``
     - ``shift``
     - window of the shift workload
   * - ``config_hold_max_cycles``
     - ``workload``
     - none stated, compared with the estimate of *Aspiring-RXP interface*,
       section "Held configuration packets"
   * - ``cycles``
     - every run
     - length of the run

Throughput counts the accepted beats of packets that were not dropped, times
256 bits, over the window, at 1.0 GHz whatever the simulated period. At D = 2
a queue that gets three packets within one round trip pauses its stream
until the refill, legally, for up to about 250 cycles. One such pause costs
0.6% in a 6,000-cycle window, so the window is 40,000 cycles to keep the
figure steady against the 1,020 Gb/s limit.

Running
-------

From the project's root, as sign-off runs it::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top rxp_top_tb -Mdir build/tb_top/verilator \
      rtl/rxp_pkg.sv <other rtl/*.sv> sim/*.sv \
      tests/models/ICGx1_ASAP7_75t_R.sv tb/rxp_top_tb_pkg.sv tb/rxp_top_tb.sv
    build/tb_top/verilator/Vrxp_top_tb +test=workload +seed=1 +period_ns=1

The ``bist`` run needs ``+sram_fault``, as its entry in the design
description gives it. Without it the bench expects every macro to pass.

The four-state simulator runs the same file list through ``sim_bench`` of
the simulator's make include in ``tools/``. All twelve runs pass there, and
a given seed prints the same figures as in Verilator.
``+trace_queue=N`` prints the configuration,
requests, completions and packets of one queue, and ``+trace_from=A
+trace_to=B`` every transfer between two cycles.

Run time
~~~~~~~~

Sign-off's bench step runs the twelve runs four at a time and adds up their
simulation times, which the design description bounds at 40 seconds. Most
of the time went into set-ups of many queues sent back to back, about 28
cycles a queue, because every enable was held for its ring packet's flush
report. A set-up now sends the ring packets and doorbells of all its queues
before their enables, the slices in turn, and takes about 13 cycles a
queue, which is about 4 cycles for each configuration packet at the head
of the stream. The table gives sign-off's bench step on the released bench
and on this one, each on a lightly loaded machine (load 2 to 3).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ``workload``
     - 103,815
     - 78,344
     - 11.2
     - 7.8
   * - ``latency``
     - 7,716
     - 4,649
     - 0.8
     - 0.4
   * - ``peak``
     - 62,296
     - 32,513
     - 7.7
     - 2.6
   * - ``minsize``
     - 64,859
     - 35,236
     - 5.9
     - 3.6
   * - ``buffers``
     - 19,173
     - 19,173
     - 1.7
     - 2.0
   * - ``config``
     - 37,341
     - 34,005
     - 3.3
     - 3.0
   * - ``order``
     - 11,136
     - 8,650
     - 0.7
     - 0.6
   * - ``backpressure``
     - 27,366
     - 27,366
     - 2.5
     - 2.4
   * - ``reset``
     - 26,729
     - 18,359
     - 1.8
     - 1.9
   * - ``bist``
     - 43,092
     - 38,303
     - 3.2
     - 3.6
   * - ``bist_reset``
     - 26,401
     - 22,838
     - 2.6
     - 1.4
   * - ``shift``
     - 4,627
     - 4,627
     - 0.3
     - 0.3
   * - all twelve
     - 434,551
     - 324,063
     - 41.5
     - 29.6

The backlog phase of CR-5.3 adds about 4,500 cycles to ``workload``. The
rewritten case of CR-5.6 is about 900 cycles shorter than the one it
replaces. ``backpressure`` keeps its set-ups back to back (see "Runs"), and
``buffers`` and ``shift`` have no bulk set-up, so they did not change.
The seconds of a single run move by up to a third with the machine's load,
so the cycles are the firmer figure.

The shorter set-ups move the recorded figures. The windows of ``workload``
and ``peak`` start at 27,780 and 27,778 ns instead of 57,472 ns,
``minsize_gbps`` (one 4,000-cycle window at seed 1) moves and
``bench_cycles`` (from
``peak``) falls from 62,296 to 32,513, and ``config_hold_max_cycles`` is
new. Sign-off's record check therefore needs ``runs/signoff.csv`` written
again with ``--record``. ``throughput_gbps`` (1,023.6) and
``latency_cycles`` (10) did not change. The power figure is taken over the
window of ``peak``, whose traffic is the same, and was not measured again.

Gate-level runs
---------------

Each level has two netlists in its results folder. The synthesized one
(``1_2_yosys.v``) has no scan, because the scan flops are swapped in after
the floorplan and stitched in placement. The routed one (``6_final.v``) has
the chains, the clock tree and the repair buffers. The scan-inserted design
before routing is kept only as a database, and no simulation reads it.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Slices
     - Checks
   * - sign-off ``gatesim``, synthesized
     - ``1_2_yosys.v``
     - RTL
     - the twelve runs of this bench, from three random starts and from
       all ones
   * - sign-off ``gatesim``, final
     - routed, the netlist that sign-off writes from ``6_final.def``
     - RTL
     - the same
   * - ``scan-shift-rxp_top``
     - ``6_final.v``
     - ``6_final.v``
     - shift through all 96 chains
   * - ``bist-final``
     - ``6_final.v``
     - ``6_final.v``
     - BIST without a fault and with a stuck bit in one macro of each type

The slice's own sign-off ``gatesim`` runs the slice bench on the slice's
``1_2_yosys.v`` and on its routed netlist, and ``scan-shift-rxp_slice``
reads the slice's ``6_final.v``.

Of BIST, sign-off's runs of this bench cover the ``bist`` run with every
macro faulty, so all 25 fail bits are set and read through the TAP on the
routed top. ``bist_reset`` stops BIST before its end. A fault-free BIST run
to its end, a fault in one macro alone and the slices' netlists inside the
top are covered only by ``bist-final``, which *Aspiring-RXP own sign-off
checks* describes in its section "Memory BIST on the final netlists".

Results of ``reconfig``
-----------------------

We ran ``reconfig`` at seed 1 in Verilator on two versions of the top RTL.
Neither run reached the credit check.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Result
     - First failing line
   * - as frozen, without the hold
     - fail, 11,574 cycles, 32 errors
     - ``reconfig: queue 1038 fetched to index 10, expected 11 (producer 48,
       credit 11)``
   * - with the hold of ring and enable packets, not yet final
     - fail, 84,238 cycles
     - ``stream 1: drop count 1, at most 0 predicted``
   * - the same, settling counted from the application
     - fail, 14,766 cycles
     - ``reconfig: queue 1539 fetched to index 6, expected 7 (producer 48,
       credit 7)``

On the frozen RTL every round passes, and the first errors come when the
run settles. Eight queues of slices 2 and 3 that carried traffic stop one
or two descriptors short of ``min(producer, credit)``. The four of slice 2
are fetched once the last packets of the run make the top look at their
rows again. Queue 1038, which we traced, made that request 1,173 cycles
after its last buffer was consumed. In slice 3 eight queues are still short
when the run settles for the last time. A packet to one of them would find
its slot ``AWAIT`` with no fill or notice on its way and pause its stream.
This needs the repeated doorbells. Without them the run passes on this
RTL. We have not yet found whether the report or the look is lost.

The flush report of E1 does leave late. A probe of the ring index's report
input showed it 24 to 68 cycles after E1 reached the slice. The chain from
E1 to the second configuration is longer, about 90 cycles. E1's request
leaves 27 to 39 cycles after E1, the fill and the take follow, and the
second configuration waits for the packet's host writes. So the flush
report came in before the second configuration in the rounds we probed,
and the credit check never fired. No run has yet made it fire on the RTL
before the fix.

On the RTL with the hold, round 1 fails at its second packet. The enable
E1 follows a disable of an enabled queue, and the top holds it while the
disable's flush report is out, although the queue is disabled. The packet
sent 24 cycles after E1 was transferred finds the queue still disabled and
is dropped. E1 was transferred at cycle 8,743 and its request left at cycle
8,886. The second configuration of round 1 then waited 113 cycles at the
head of the stream, so the hold is seen at the ports. The run now counts
the settling time from the application of the held packet, as described
above, and the drop is gone. The settle check still fails on both RTL
versions with the same eight queues of slice 3 (``queue 1559 fetched to
index 3, expected 4``), so that miss is not caused by the hold. Whether the
bench expects a look that the interface does not promise or the top loses a
report or a look is still open.

The ``bist`` run failed with ``valid during BIST`` on the frozen RTL as
well as on the RTL with the hold, and with the frozen bench. The trace shows
slice 2 in its drain before BIST: its last descriptor read was at cycle
9,022, its engines started at 9,025, and the last host write of a packet
already taken left at cycles 9,027 and 9,028, with its consumption report
after it. The specification lets each slice finish the operations in
flight, and the interface lets such a report wait through BIST, so the
check was stricter than the design. The bench now refuses ``dr_valid``
during BIST, and ``hw_valid`` only on a stream with no packet left to
write. With that allowance taken out again, the same run fails at cycles
9,027 and 9,028.

The sign-off bench step on the RTL with the hold (working tree over
``a5fbedd``) gave these lines. The mutant and coverage steps were not run,
because the top's bench step fails.

.. code-block:: text

   rxp_top    FAIL  bench  16 of 17 items passed, 130 s
              fail run/test=reconfig,seed=1: ERROR: reconfig: queue 1539 fetched
              to index 6, expected 7 (producer 48, credit 7)
   rxp_slice  PASS  bench  16 of 16 items passed, 92 s

Sign-off's bench step takes at most 12 runs, so ``reconfig`` is no longer an
entry of the design description. The ``config`` run resets the core after
its own last check and then runs the ``reconfig`` sequence, which keeps all
of its checks. On the RTL and bench of that change this run passed in
Verilator after 35,385 cycles and 3.9 seconds of simulation, well inside
the bench's time limit, and ``reconfig`` alone after 15,570 cycles. Both
waited in a quiet block for queues short of ``min(producer, credit)``, for
1,017 cycles in ``config`` and 804 cycles alone, which the settle check now
allows up to ``LOOK_LIMIT``. Sign-off's lock and design steps passed, and
its bench and coverage steps gave these lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 438 s

The whole sign-off run of top run 31, on the same RTL and bench, gave
98.9% of lines and 95.9% of branches covered, and caught 28 of 30 mutants
and 17 of 20 in control logic. Its survivors were mutants 13, 26, 92 and
100 of that draw: a sweep-mode compare inverted in the slice control, the
reset synchronizer's first stage left without reset, and two stuck inputs
of the rotator's phase logic and of a ring index's BIST reset.

Results of the held-configuration cases
---------------------------------------

We ran the cases of "Held configurations" at seed 1 in Verilator on the
top RTL of commit ``dfe3bb3e96c77ccf71599f06e4b888a6f52091d4``, which is
still the released RTL, and on copies of it with one fix taken out or one
fault put in. The copies stood outside the project. Every case passes on
the RTL. The rows of CR-5.1, CR-5.2 and CR-5.6 are from the bench of this
note, and the first two gave the same lines as on the bench before it. The
CR-5.5 row is from the bench before it.

.. list-table::
   :header-rows: 1

   * - Case
     - Top RTL
     - First failing line
   * - CR-5.1 (``bist``)
     - report registers closed in the quiet state
     - ``BIST during a hold, start 12 cycles after the enable: BIST not
       done after 30000 cycles, status 0000001``
   * - CR-5.2 (``config``)
     - held ring op loads its geometry
     - ``request for queue 602, which is not enabled (addr
       00000809684c0030 count 2)``, then ``configuration held for the
       flush report: 2 requests read the new ring before its first
       packet, expected 1``
   * - CR-5.2 (``config``)
     - held op keeps ``cfg_busy`` set
     - ``disabled set-up: queue 523 fetched to index 0, expected 2
       (producer 8, credit 2)``, long before the case, since every
       bring-up holds its enable
   * - CR-5.5 (``reset``)
     - completion stage not reset by ``rst_n``
     - ``request for queue 120, which is not enabled (addr
       0000000000000000 count 1)``, then ``core reset during a hold: queue
       120 fetched after the reset, so the held enable survived it``
   * - CR-5.6 (``bist``)
     - slice's sweep keeps its report registers
     - ``report across BIST: the enable after BIST held the stream for 5
       cycles, so a flush report from before BIST closed the ring packet's
       window``

On the RTL with the report registers closed in the quiet state, the start
20 cycles after the enable still passes, because the enable is applied
before the ports close. The other two starts hang.

The CR-5.6 row is from the case as it now stands. Its first version missed
the fault, because the flush report of its enable left slice 1 before the
run started, and the one report that the starts of CR-5.1 leave in slice 0
reached the ring index after BIST ahead of any configuration of its queue,
where it closed no window. A display added to the faulty copy's report
module shows that the case now leaves the flush reports of queues 110 and
112 in the port and spare registers of slice 1 as the sweep starts, on the
RTL as on the copy. After BIST the copy's ring index takes the report of
queue 110 first. The ring packet of queue 112 wins the next turn, and the
report of queue 112 takes the turn of the slice 0 ring packet. It is
applied 4 cycles after the ring packet and 4 cycles before the enable,
which then goes through. On the RTL the enable is held for 13 cycles until
the new ring's flush report, and the third probe waits 17 cycles. A kept
report cannot add to the credit after BIST, because an enable sets the
credit afresh, so the hold is the only sign at the ports.

The runs print these result lines:

.. code-block:: text

   BIST during a hold, start 20 cycles after the enable: readys fell with 4 of 5 packets taken
   BIST during a hold, start 12 cycles after the enable: readys fell with 4 of 5 packets taken
   BIST during a hold, start 4 cycles after the enable: readys fell with 3 of 5 packets taken
   report across BIST: readys fell with 4 of 5 packets taken
   report across BIST: the enable after BIST held the stream for 17 cycles
   configuration held for the flush report: queue 602 made 2 requests, 1 of them on the new ring
   longest held configuration: 21 cycles (cp_ready low with a transfer offered, cycle 70100, packets of 64 to 1518 bytes, no bound stated)
   longest held configuration: 20 cycles (cp_ready low with a transfer offered, cycle 71231, packets of 64 bytes, no bound stated)
   longest look latency: 2334 cycles (queue 1530)
   FIGURE config_hold_max_cycles 735
   hold behind a report backlog: 735 cycles (cycle 75718, behind packets to 511 queues of slice 0)
   longest look latency with the report backlog: 4082 cycles (queue 158)

The look latencies are from ``workload``, and ``config`` printed ``longest
look latency: 1599 cycles (queue 36)``. The reconfigurations under load
held the stream for 20 and 21 cycles, far below the 1,000 to 2,000 cycles
that *Aspiring-RXP interface* estimates for a backlog of a few hundred
queues, because under the workload the ring index takes the slices'
reports as fast as they come and no backlog forms. The backlog phase
builds one. A display added to a copy of the report module counted 318
queues of slice 0 with counts pending when the disable was applied and 76
when the enable was, so the flush report left after 242 reports, about one
every 3 cycles, and the hold was 735 cycles. In earlier trials with the
members of queue 511's group spread among the others, the search came to
the queue sooner and the hold was 363 to 707 cycles, so the figure stands
for a held queue that the search reaches late.

The look latency of ``workload`` is above the 2,048 cycles that bound a
look on a quiet block, which the interface allows under load. Behind the
backlog it reaches 4,082 cycles, because a queue's report, and so its
look, waits there as long as the held packet.

Trace of the ``minsize`` run
----------------------------

The ``minsize`` run's figure has no limit, and *Reference model*, section
"Minimum-size packets", compares it with the model. To see where the cycles
of that run go we attach a trace module to the bench without changing it.
``tests/trace/rxp_top_trace.sv`` is bound into ``rxp_top`` and reads the
top's ports, the ring indices, the look maps, the request queues and the
slices' take queues by name. It drives nothing and draws no random numbers,
so the run keeps its stimulus, its checks and its figures.

.. list-table::
   :header-rows: 1

   * - Command
     - Build and run
   * - ``make trace-minsize``
     - the bench with the trace in Verilator, ``+test=minsize +seed=1``
       with the trace window, log and ``TRACE`` lines in ``build/trace``
   * - ``make trace-minsize-sim``
     - the same files and run in the four-state simulator, in
       ``build/trace/sim``

Both targets fail unless the run ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+trace_window=START:END``
     - bench cycles counted, from ``START`` up to ``END`` but not
       including it; without it nothing is counted or printed
   * - ``+trace_round_trip=N``
     - the host's completion delay (default 256), which parts the host's
       time from a held completion stream

At ``END`` the trace prints one line ``TRACE name value`` for each counter,
a line for each slice (``slice0.`` to ``slice3.``) and their sum
(``all.``) where the counter belongs to a slice.

.. list-table::
   :header-rows: 1

   * - Names
     - Counted in the window
   * - ``window.*``
     - the window, its op slots a slice and its rate (``window.gbps``)
   * - ``stream.*``
     - beats and packets at each slice's port, cycles with ``pl_valid``
       and not ``pl_ready`` at the top, cycles paused on an ``AWAIT`` slot
   * - ``request_port.*``, ``request_queue.*``, ``requests.*``
     - ``dr_*`` busy, held by the host and idle, request-queue occupancy,
       requests by the op that made them
   * - ``ring_index.op.*``, ``ring_index.cycle.*``
     - ops issued by kind (configuration, report with or without its
       request, look from the map or the scan), and free cycles without an
       op by reason
   * - ``reports.*``, ``fills``, ``completions``, ``*.held_cycles``
     - reports taken and waiting, fills and completions, and cycles that
       each port was held
   * - ``look_map.*``, ``look_wait.*``
     - occupancy, full cycles, pushes, overflows, scan cycles and passes,
       queues that want a look, and how long each look was waited for,
       apart for those whose row was left to the scan
   * - ``pause.*``
     - pauses started and ended, their lengths and the paused cycles by
       stage

A paused cycle is charged to the place of the descriptor that the paused
slot waits for. The trace keeps running totals for every queue of the
counts reported, applied, fetched, sent, answered and filled, and the first
total that falls short of that descriptor names the stage. A look that is
due is charged to the look map while its row is queued there and to the
scan otherwise. Answers later than the round trip are charged to the
completion stream. The totals run from the start of the run, so a run that
resets or configures a queue again inside it is not traced correctly, and
completions out of order or ring-empty notices would also confuse the
stage. The ``minsize`` run has none of these.

Results of the trace
~~~~~~~~~~~~~~~~~~~~

``make trace-minsize`` was run on the RTL and bench of commit ``7732f27``,
with the window set to the run's own, ``59472:63472``. The run passed, the
trace's rate equalled the run's figure to the fourth digit, and the
four-state simulator printed the same ``TRACE`` lines. *Reference model*,
section "Minimum-size packets", tables the counts beside the model's. On
the current bench, whose set-up sends every ring packet before its enable,
the window is ``29779:33779``. The block's minimum-size rate is the one in
*Aspiring-RXP specification*, section "Latency and throughput".

The streams were paused on ``AWAIT`` slots in 77% of their cycles, and 55%
of those paused cycles waited for a look whose row the four-row look map
could not hold. The scan ran in all but 9 of the 16,000 cycles of the four slices. Nearly every
report issued while its slice's single request-queue entry was held by a
look, so it could not make its request, and 86% of the scan's looks found
nothing to fetch while holding that entry. The request port was busy in
39% of the cycles, so it was not the bound.

To size the causes, copies of the RTL were built outside the project with a
256-row look map, or two or four request-queue entries, and
``minsize`` was run on them with ``+warm=10000 +window=20000``. Their rates
are tabled in the same section. Without the scan the rate rose to about
346 Gb/s, which is 46% of the gap to the model's ideal scheduler. Deeper
request queues moved the bound to the completion stage. The changes were
simulated only, and none of them was synthesized or timed.

The trace does not split the 291 held cycles that were not pauses (1.8%),
and it charges the slice's report search and ``qr_*`` port together to the
report in the slice. Only seed 1 was traced in the 4,000-cycle window. The
other seeds and the longer windows were used only for the rate.

The model's earlier figure of 500.3 Gb/s assumed a scheduler that was
never built, and the model now simulates the ring index, look map, request
queue and completion stage as they are. The specification states no rate
for minimum-size packets, so no target is missed. The plan bounds that rate
by descriptor supply alone (one request a cycle in all, one ring-index op
every second cycle a slice), which allows 512 Gb/s, and the built design
reaches about 43% of it. That is listed as a miss for release 1.1. The look map's
scan accounts for about 46% of the gap and is the subject of the look
latency change of that release. The slice's single request-queue entry
accounts for the rest and lies outside it.

Release 1.1 replaces the four-row map and its scan with a want bit for each
of the 256 rows (*Look latency (release 1.1)*). On its patch ``minsize``
gives 344.9, 341.5 and 341.6 Gb/s with ``+warm=10000 +window=20000`` at
seeds 1 to 3, above the released rate at each of these seeds, about 67% of
the 512 Gb/s.
That is close to the 346 Gb/s of the copy without the scan, so the rest of
the gap is most likely the request-queue entry, but the run was not traced.
The trace reads the released map's registers (``queued``, ``scanning``,
``overflow``, ``rows`` and others), so it does not build with the new map
and must be changed first. *Reference model* still simulates release
1.0.1's ring index and look map.

Mutation check
--------------

Sign-off's mutant check draws 30 mutants over all modules of the top and 20
more in its control logic, and the bench must catch 26 and 14 of them. The
bench passed both bars before, and three of its survivors needed cases of
their own. A status synchronizer stuck at 0 (mutant 20) and a March C-
engine that stops after its first step (mutant 96) pass fault-free macros,
so the ``bist`` run now has every macro model faulty. A take queue entry
whose outcome is read from the wrong register (mutant 108) shows only when
several takes are resolved before the oldest leaves, which the bursts behind
held host writes in ``backpressure`` now give.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - With the reset release check
     - Bar
   * - all modules
     - 27 of 30
     - 28 of 30
     - 29 of 30
     - 26
   * - control logic
     - 15 of 20
     - 17 of 20
     - 17 of 20
     - 14

The sign-off run of top run 42 left five survivors: mutants 13, 26, 92,
100 and 104 of that draw. Only mutant 26 changes what the ports show within
the specification, and the ``shift`` run now catches it. The sign-off
mutant check on the current bench draws the same 50 mutants, catches
mutant 26 and leaves the other four, whose exact changes it gives as
follows.

.. code-block:: text

   survivor 13 (all): rtl/rxp_slice_control.sv:95: 'mode == MODE_SWEEP' inverted, in the logic of u_slice2.u_control.start_pending
   survivor 92 (control): rtl/rxp_rotator.sv:254: u_slice2.u_rotator.phase stuck at 0 in '~phase', in the logic of u_slice2.u_rotator.lo_load
   survivor 100 (control): rtl/rxp_rotator.sv:265: g_slice[0].u_ring_index.u_mbist.rst_n stuck at 1 in '!rst_n', in the logic of u_slice0.u_rotator.u_lo_gate.enable
   survivor 104 (control): rtl/rxp_mbist.sv:93: 'element == 3'(ELEMENTS - 1)' stuck at 0 as the condition of 'end else if (element == 3'(ELEMENTS - 1)) begin', in the logic of u_slice2.g_desc[1].u_desc_bist.element

We applied each of them by hand to a copy of the RTL outside the project,
in the one instance that the draw names, and ran the twelve runs on it.
All four copies pass every run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - At the ports
     - Outcome
   * - 13
     - a slice forgets a BIST start that arrives in its reset sweep, and
       remembers one that arrives in traffic
     - a slice that ended its test and its 128-cycle sweep while
       ``bist_run`` is still high would run March C- again and clear its
       fail bits. The top raises ``bist_run`` only after every slice has
       left its sweep, every engine tests a 256-row macro from the same
       start, and a slice's drain waits only for its queue-state pipeline,
       which ``hw_ready`` does not hold. No stimulus at the ports reaches
       that state
     - survives, undecided. Equal to the RTL at the slice control's ports
       while ``bist_run`` is low at every end of a sweep, which the top
       gives but no proof shows
   * - 26
     - the first stage of the reset synchronizer loses its reset
     - the core leaves reset one ``clk`` edge after ``rst_n`` rises
       instead of two
     - caught by ``shift``: ``test_mode falling one edge after rst_n
       rose: readys 11111 stayed up, so the core left reset on the first
       edge``
   * - 92
     - the rotator loads its lower-half register on every beat, not only on
       beats that start in the lower half
     - only the bytes below ``hw_first`` of a line that a fresh buffer
       starts in its upper half change, and *Aspiring-RXP interface*
       leaves them undefined. In the twelve runs 433 of 119,320 host
       writes differ from the RTL's, all in those bytes alone
     - survives, proved to change no field and no byte from ``hw_first``
       to ``hw_last`` of any host write, given the split's beat stream
   * - 100
     - the rotator's lower-half register is no longer clocked in reset
     - the register keeps its value from before a core reset, which shows
       only in the bytes below ``hw_first`` of the first such line after
       the reset. In the twelve runs 3 of 119,320 host writes differ from
       the RTL's, after core resets of ``reset`` and ``bist_reset``, all in
       those bytes alone
     - survives, proved as mutant 92
   * - 104
     - a March C- engine counts its element past the last one when it ends
     - none. The element reaches 6 only while the engine is idle, where the
       macro's enables are low and its write data equals that of element
       5, and every start loads element 0
     - survives the sign-off check, proved equivalent from a reset, RTL
       against RTL and through a synthesized netlist

None of the four changes a value that *Aspiring-RXP interface* defines at
the ports, so a check at the ports that caught one of them would also fail
a correct top. A check on the slices' registers would need the bench to
refer into ``dut``, which sign-off's design check refuses (``bench/inside``,
places where the bench reaches inside the design), so the bench has none.
*Mutant proofs of the top* in ``runs/`` holds the proofs, which ``make
mutant-proofs`` runs at module level, each beside a bad input that must
fail. Mutants 92 and 100 give the same host-write fields and the same bytes
from ``hw_first`` to ``hw_last`` as the RTL, for every beat stream that
the split can send, and the split's stream is proved too. Mutant 104 is
equal to the RTL at every output from a reset. Mutant 13 is equal at the
slice control's ports only while ``bist_run`` is low at every end of a
sweep. The top gives that, because the four slices end their tests within
a few cycles of each other and ``bist_run`` falls long before a 128-cycle
sweep ends, but a proof would have to relate the progress of the engines of
four slices and was not attempted. The sign-off mutant check replaces a
mutant only on its own proof, so it still counts all four as survivors.

The sign-off steps below were separate ``--only`` runs, 4 cores each,
from a clone of the project with the bench of this note and the released
RTL. Design, gate-level and power steps were not run on this bench.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 78 s
         rtl_simulation_s 29.561
   PASS  coverage     3 of 3 items passed, 98 s
         lines 99 % (1386 of 1400), branches 96.979 % (610 of 629)
   PASS  mutants      2 of 2 items passed, 1020 s
         all 29 of 30 caught (at least 85 %), control 17 of 20 caught (at least 70 %)
         survivors 13 (all), 92, 100 and 104 (control)

The release run of top run 44 (whole, ``--release``, on commit ``8d8a8b7``,
*Release runs* in ``runs/``) gave bench 16 of 16, 99.0% of lines and 97.0%
of branches, and 29 of 30 and 17 of 20 mutants, with the same survivors.

Release 1.1
-----------

Release 1.1 changes the look map and the ring index's arbitration of the
top (*Look latency (release 1.1)*). Its bench is this bench with
``eco/tb.patch`` applied, which ``make eco-sources`` puts into
``build/eco1/tb`` beside the patched RTL. The released bench in ``tb/``
stays as it is for release 1.0.1.

Look check
~~~~~~~~~~

The bound counts from the ring-index op that asks for a look to the look,
and the bench sees neither at the ports. It sees a doorbell or an enable
through the transfer of the second packet behind it, which the completion
stage takes in the cycle after the ring index takes the op, and the look
through the queue's next request. In every run the bench therefore
asserts the following:

- From that transfer, after a doorbell or an enable that makes the queue
  fetchable, and from each request that leaves the queue fetchable, its
  next request must come within 11,298 + 5 = 11,303 cycles.
- Cycles with ``dr_valid`` high and ``dr_ready`` low, and BIST from its
  start bit on, are not counted.
- Looks still owed are checked every 64 cycles, so one that never comes
  fails the run too.

Cycles in which both item places of a slice are full cannot be seen at the
ports and are counted, so the check is stricter than the bound there. A
look whose credit came from a consumption is measured and printed, but not
checked, because the way of a report through the slice has no bound at the
ports. ``workload``, ``config`` and ``reconfig`` print the longest checked
look as ``FIGURE look_latency_cycles``, which sign-off of the ECO holds to
11,298 cycles.

When a run settles with a queue still short of ``min(producer, credit)``,
it now waits up to 11,900 cycles (``LOOK_LIMIT``, 2,500 before), not
counting requests held at ``dr_ready``. With all 512 queues of a slice
pending, the slice reports them at least one every 8 cycles once the
packets stop, and the last look follows within the bound without
configuration packets, 11,811 cycles in all.

Two cases
~~~~~~~~~

Sign-off allows at most twelve runs, so both cases are phases of existing
runs. ``+test=backlog`` and ``+test=report_wait`` run each alone.

- *Look backlog* (end of ``minsize``, after a core reset). Every queue of
  slice 0 is enabled on an empty ring and then gets a doorbell, back to
  back in random order, so that all 512 want a look at once. Repeated
  doorbells to queues 0 to 63 keep the ring index busy, and each queue gets
  two minimum-size packets once its first fills have settled, so that
  reports compete with the looks. The look check judges every doorbell.
- *Reports behind doorbells on their row* (end of the first part of
  ``config``, CR-9.1). Queue 0 of slice 0 has a ring but is not enabled
  and gets doorbells back to back, while queue 1 of the same row consumes
  minimum-size packets. The stream pauses on every third packet until the
  refill, and no pause may be longer than 123 + 11,298 + 5 + 256 + 32 =
  11,714 cycles, the way of a report to its S3, the look, its request, the
  host's completion and the fill.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Result
     - Failures
   * - released
     - ``minsize`` and ``config`` fail
     - ``minsize``: a doorbell's look after 11,352 cycles, allowed 11,303.
       ``config``: the consumer's stream paused 11,715 cycles, allowed
       11,714
   * - release 1.1
     - all twelve pass
     - none

On release 1.1 ``workload`` prints ``FIGURE look_latency_cycles 1349`` and
``minsize`` 356.9 Gb/s. ``make look-bound`` runs six of these runs at seeds
1 to 3 with a probe in every ring index, which times the bound itself
(*Look latency (release 1.1)*, section "Checks of the bound").

With release 1.1's RTL the twelve runs take about 50 s on our machine,
against about 24 s on the released RTL, because the look maps of the four
slices hold 256-bit registers. That is over the 40 s that the design
description allows. Sign-off notes it, and the ECO's sign-off configuration
gives the bench a patience of 2.

Weaknesses
~~~~~~~~~~

Sign-off's mutant check on the patched sources caught 28 of 30 mutants and
15 of 20 in control logic. It ran before the bench had its look check.
Four survivors are those of "Mutation check", 13 and 92 under the same
numbers and 100 and 104 as 102 and 106, and three are in the new look map.
We applied each of the three by hand, in the instance that the draw names,
to a copy of the patched RTL and ran the twelve runs of the current bench
on it. All pass, so the look check does not catch them either. None clears
a want without its look, and none has a fix yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that would kill it
   * - 4 (all)
     - ``|ahead`` inverted as the condition of the group choice in slice
       2's map. While a group after the last take wants a look, the map
       goes to the lowest wanting group instead, and when none does it
       offers row 0 whether or not it wants a look. Low groups are served
       first, so a queue in a high group waits for as long as low groups
       keep asking
     - a case in every slice in which queues in low groups ask again after
       each of their looks, by repeated doorbells, while a queue in the
       last group waits for its look. The look check fails the waiting
       queue
   * - 98 (control)
     - ``pick_take`` stuck at 0 as the condition of the ``from_low``
       update in slice 0's map. ``from_low`` keeps its reset value, so
       after a take the map never goes on within the taken row's group of
       16. It moves to the next wanting group and takes the lowest wanting
       row of a group whenever it comes back to it, so a row waits for as
       long as a lower row of its group keeps asking. The backlog of
       ``minsize`` shows it only as a longer wait, 7,808 cycles against
       3,269
     - the same case with the waiting queue on a higher row of the group
       whose lower rows keep asking
   * - 101 (control)
     - ``wanted[8]`` stuck at 0 as the condition of the ``halves`` write in
       slice 3's map. Row 8 keeps following the write port's half while it
       wants a look, so its pick can name the queue that wants nothing. The
       look at that queue writes the row back for the other queue, which
       then waits for one more pick of the row
     - a case that checks the queue named by every pick against the first
       write to its row. The ports show only looks that make a request, and
       one more pick stays far inside the bound, so only a ring-index case
       can hold the map to it. Sign-off's mutant check runs the top bench
       alone, so such a case would not count there

Readings of the specification
-----------------------------

Where *Aspiring-RXP interface* leaves a choice, the bench takes these
readings.

- A configuration packet or a refill of an empty slot takes effect at the
  slice at most 24 and 32 cycles after its transfer. The specification gives
  no such bound, and the runs keep their packets outside these windows. A
  top that holds a configuration after its transfer breaks this bound,
  and the bench then predicts the wrong outcome for a packet sent after it.
- A packet is taken at the slice once its first host write has left. Its
  transfer at the top's port is not enough, because the first beat can
  wait in the slice behind a paused stream.
- The bench changes ``scan_en`` on the falling edge, so the cycle in which it
  changes is the one that ends with the edge that samples it. ``shift_phase``
  is sampled at the edge that ends its cycle. On that sampling edge it must
  follow the old mode, which means high when the edge is group 0's in shift,
  and it must be low on the 8 edges after it.
- The phase counter runs on the ungated ``clk``, so rounds keep their
  five-cycle grid through the hold-off. A rise takes effect at the first end
  of a round after the hold-off, and group 0 is next clocked on the first
  edge of its grid past the 8 held-off edges, one of edges 9 to 13 after the
  change. Before the first group 0 edge of a run the grid is not known, and
  any of these edges is accepted.
- After BIST every queue is disabled with generation 0, as after a reset.
  Whether BIST clears ``st_drop_count`` is not stated, so the runs drop no
  packet between a reset and the next BIST.
- A held packet changes nothing until it is applied, so the queue it
  configures is still fetched on its old state meanwhile. The scoreboard
  applies a configuration packet at its transfer and accepts a request of
  the old state for 16 cycles after a ring or disable packet. The case of
  CR-5.2 stretches that to 2,000 cycles, because there the ring packet is
  held.
- *Aspiring-RXP integration notes*, section "Resets", says that the core
  leaves reset two ``clk`` edges after ``rst_n`` rises. The bench checks
  this only through test mode, as described under "Held configurations".
- The hold of a configuration is taken as the longest stretch of
  ``cp_ready`` low while the bench offers a transfer. The held packet
  itself is transferred, so the stretch is seen on the packets behind it.
- After ``rst_n`` in mid-BIST the readys must rise no later than twice the
  first sweep's time after release. A longer wait is taken as a BIST that ran
  again.
- A valid and ready pair that is high while ``rst_n`` is low is not a
  transfer. The core registers reset synchronously, at the edges after the
  reset synchronizer asserts, so outputs are checked low only from the fifth
  edge of ``rst_n`` low. Until then they can hold the values from before the
  reset, or the random start values in the netlist.

Completions, generations, resets and shift
------------------------------------------

Four causes of wrong behaviour at the ports have cases of their own in the
bench or beside it. Each fails on the RTL of release 1.0.1 (commit
``fd0ee96``) with the current bench, and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - On release 1.0.1's RTL
   * - ``config``: a read held across sixteen generations
     - queue 299 of slice 0: the refill read of index 2 is held at the host,
       then fifteen rings of one descriptor and a last ring of four, each
       with its enable, bring the 4-bit generation back to the held read's;
       the held completion goes back first, then the new ring's, and four
       packets must land in the new ring's buffers
     - fails: ``stream 0 packet 21 queue 299: write line 00000044af0008fd
       ..., expected line 00000044af0003b5``, the old ring's buffer
   * - ``config``: a read held in every generation
     - seventeen rings of four descriptors on queue 299 of slice 1, each
       with a held refill read, while packets to queues 400 to 431 of the
       other slices keep reads out at the host; a read that waits for the
       held ones must come within 2,500 cycles of their return
     - (the same run fails first on the case above)
   * - ``order``: completion counts that differ
     - queues 337 and 338 of every slice: a refill read answered one
       descriptor short in slice 0, with none in the others, and with one to
       five more; then packets to them and to other queues, each stream
       taking an offered beat within 3,012 cycles
     - fails: ``stream 2: a beat offered for 3013 cycles was not taken``
   * - every run: readys at the fall of ``rst_n``
     - every ready must be low 1 ps after ``rst_n`` falls, and no transfer
       is counted at an edge while it is low; ``reset`` adds three resets
       that fall 1 to 499 ps before an edge with every stream and the
       completion stream offering
     - ``reset``, ``bist_reset`` and ``shift`` fail: ``readys 11111
       (cp_ready, pl_ready) 1 ps after rst_n fell``
   * - ``make shift-macro-case``
     - the bench's ``shift`` run built with a checker bound into each of the
       29 macro ports (``tests/cases/shift_macros``); no macro may be
       enabled while ``test_mode`` and the sampled scan enable are high, and
       in capture mode the clearing sweeps must still write at least one
       slice macro port and one top macro port (4 and 5 in the run)
     - fails: 1,761 accesses, the first by slice 0's state macro at
       1,067.5 ns
   * - ``make completion-cases``
     - directed cases of the top alone (``tests/cases/completions``):
       generation reuse, the limit of generations held, and completions
       shorter, empty or longer than their request
     - ``reuse`` and ``short`` fail

The checkers of the shift macro case sit outside the bench, because the
bench that sign-off runs may reach no further than the top's ports. The case
fails as not watched when no checker is bound. Sign-off's mutant check
therefore cannot see a macro enabled in shift: its survivor 29 (``test_mode``
stuck at 0 in the slice's ``test_mode & scan_en``) passes the bench, and
``make shift-macro-case`` fails on it, which was run on a copy of the RTL
with that change. The slice's sign-off mutant check left survivor 12,
``scan_en`` stuck at 1 in the slice's ``test_mode & scan_en``, which keeps
the slice's macros idle in capture mode as well; the case fails on it (no
slice macro port written in capture) and on the same change at the top.
The held-read case with traffic in the other slices kills
the mutant that inverts the end of a drain (``'!flip'`` in the drain
register of the prefetch, survivor 15 of an earlier draw), which without that
traffic found a quiet cycle by chance.

Port figures
~~~~~~~~~~~~

``make port-figures`` measures the figures that *Aspiring-RXP interface*
and *Aspiring-RXP specification* give for the readys and the rates. It binds
a probe (``tests/cases/probes/ready_probe.sv``) beside the bench in
``reset``, ``bist``, ``bist_reset``, ``order``, ``minsize``,
``backpressure``, ``buffers``, ``workload`` and ``config`` at seed 1, and runs
``minsize`` with ``+warm=10000 +window=20000`` and ``workload`` with
``+window=100000`` at seeds 1 to 8, and ``workload`` with every buffer
64-byte aligned or at a random byte. On commit ``a71f6c4``'s RTL and bench
it printed:

.. code-block:: text

   sweep after reset: readys rise at edge 259 to 259, 0 cycles apart at most
   stretches of every ready low (BIST): readys rise 0 cycles apart at most
   pause: pl_ready low at most 11 cycles after the beat's transfer (44 pauses ended first)
   pause: pl_ready high at most 82 cycles after the completion's transfer; by run: backpressure 16, bist 11, bist_reset 12, buffers 12, config 82, minsize 12, order 12, reset 13, workload 12
   minimum-size rate, seeds 1 to 8: 201.4 to 229.9 Gb/s
   workload, seeds 1 to 8: top 1021.9 to 1023.6 Gb/s, each slice 255.0 to 256.0 Gb/s
   workload, seed 1: 64-byte aligned 1023.4 Gb/s, any byte 1022.3 Gb/s

These are measurements, not checks: the bench does not fail on them. The
minimum-size line is over 20,000-cycle windows, which spread wider than the
100,000-cycle windows of the block's figure (*Aspiring-RXP specification*,
section "Latency and throughput"). The pause figures count from the beat whose take the slice's take queue
records, and from the last completion of the paused queue. The probe does
not tell whether the fill port was free, so the interface's 16 cycles with
the fill port free rest on the runs without configuration traffic, and
``config`` shows that a busy fill port or another end of the pause can take
longer. No run set the start bit while requests were being made, so the
stop of requests at a BIST start is taken from the RTL, not measured.

Not checked
-----------

- ``scan_out``, since the chains are stitched only in the netlist.
- The group clocks and the sampled scan enable of the scan flops, which are
  not ports. The hold-off of every group but group 0 and the number of shift
  edges each group gets are therefore not checked.
- A change of ``scan_en`` sampled within the hold-off of the one before it,
  which the specification does not cover. The runs keep changes at least
  9 edges apart.
- Index wrap at 2^16 and producer values that pass ``fetch + size``.
- Payload that breaks the beat rules of *Payload*, and packet lengths over
  1,518 bytes in the random runs (``buffers`` sends up to 16,383).
- The outcome of a packet that meets a configuration or a refill inside the
  windows above, which the specification leaves free.
- Any D other than the built value.
- Faults other than the one coupling fault of "Macro faults", and the length
  of BIST.
- The number of cycles from the release of ``rst_n`` to the first ready,
  which the specification does not give.
- The bytes outside ``hw_first`` to ``hw_last`` of a host write, which the
  interface leaves undefined. Mutants 92 and 100 change only these.
- Whether every report that a slice makes during BIST is dropped. The case
  of CR-5.6 sees a kept report only through the hold of the next enable of
  its queue, and only for the report in the slice's spare register.

Aspiring-RXP design review
==========================

The plan of Aspiring-RXP was reviewed before design work from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Only faults that could be shown with a failing case
were kept. The first review found DR-1 to DR-16. The plan was fixed, and a
second review of the fixed plan found SR-1 to SR-6. Faults found later by
the reference model, the testbenches and the flow are CR-1 onward, each a
change of the plan. *Aspiring-RXP
specification* and *Aspiring-RXP interface* carry the fixes below.

The table records status. The last column names the test or run that
covers each finding, and gives a result only where that run has been made
and read; a row without a result names a run that was not checked against
the finding itself. Bench runs are written as ``+test=NAME`` of the
slice bench (``rxp_slice_tb``) or the top bench (``rxp_top_tb``), and
``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A packet needs D + 1 buffers at a small buffer size. It waits for a
       cached buffer that never comes, because it has consumed nothing and
       so nothing is requested, and the slice stops for good.
     - Buffers are taken one at a time, and a packet pauses only on a slot
       that a fill or notice will resolve. The smallest buffer size for line
       rate is derived, and the sustained workload uses 2 KB buffers.
     - slice and top ``+test=buffers``
   * - DR-2
     - serious
     - A queue is enabled and its producer index written, but no report
       names it, so its first descriptors are never fetched. Its first
       packet holds the stream and stops all 512 queues of the slice.
     - The credit index bounds the fetch index. Doorbells, enables and
       reports each schedule a queue, and the top tells the slice when the
       ring is empty. Packets for a disabled queue or an empty slot are
       dropped and counted.
     - slice ``+test=config`` and ``+test=hazards``, top ``+test=config``
       (empty ring then doorbell, disabled queue, first packet after
       enable), Murphi message model
   * - DR-3
     - serious
     - Minimum-size packets to random queues free one slot each, so each
       request carries one descriptor. Request issue and the single-port
       ring-index and completion macros supply about half of what is
       needed, and the peak-power window runs near half rate.
     - A pending report count per queue merges repeats. Completions bypass
       the completion buffer when the fill port is free. The minimum-size
       rate is derived. The peak window starts with every cache full and
       uses no queue more than D times.
     - slice and top ``+test=minsize`` (rate printed), slice and top
       ``+test=peak`` (one beat per cycle on every stream)
   * - DR-4
     - serious
     - A completion is in flight while its queue is disabled, given a new
       ring and enabled. The old descriptors are filled as new, and packets
       go into buffers the host has reclaimed.
     - Each request carries a per-queue generation. A disable or
       reconfiguration bumps it and clears the queue in the slice, which
       drops stale fills. Configuration travels in order with the fills.
     - slice and top ``+test=config`` (reconfiguration with a completion in
       flight), top ``+test=reset``, Murphi message model
   * - DR-5
     - serious
     - A 64-byte packet in a line-aligned buffer needs both beats for its
       one line. With ten stages it takes eleven cycles in the slice and
       thirteen at the top.
     - Nine register stages planned, eight built, and latency counted from
       the first beat's transfer to the first host write's transfer.
     - slice and top ``+test=latency`` over aligned and offset minimum-size
       packets
   * - DR-6
     - serious
     - ``trst_n`` stops BIST half-way, traffic resumes, and a packet reads
       test data as a descriptor. With ``rst_n`` in mid-BIST, the TAP still
       holds start and BIST runs again.
     - The readys are low while BIST runs. A BIST run, finished or
       stopped, always ends with the clearing sweep. BIST starts only on a
       rising edge of its start bit.
     - slice and top ``+test=bist``, top ``+test=reset`` (each reset alone in
       mid-BIST, then traffic from the first cycle after release)
   * - DR-7
     - serious
     - Full scan puts the clock control's phase counter and enable
       registers on a chain. In shift they load scan data instead of
       counting, and the groups get no usable clocks.
     - These registers and the reset synchronizer are not scanned, run on
       the ungated clock and reset to all groups enabled.
     - Scan shift simulation through every chain on each level's final
       netlist (``scan-shift-rxp_slice``, ``scan-shift-rxp_top``) and the
       check that these flops are on no chain (``scan-rules-rxp_top``), in
       the first full pass of *First full pass of the top*. Both pass: 96
       chains of 34,938 flops at the top.
   * - DR-8
     - serious
     - Functional clock gates held open by case analysis pass no edge in
       timing, so about 1,700 gated flops per slice get no hold repair in
       shift.
     - The flow times one constraint set with ``test_mode`` and ``scan_en``
       free and the shift clocks added. Only sign-off applies case analysis.
     - Sign-off timing in capture and shift at both levels with no unclocked
       register: the slice's whole run passes, and the top's whole run of
       the first full pass passes ``constrained`` in every mode. The top's
       slack misses stand in ``signoff/pending``.
   * - DR-9
     - serious
     - About 3,100 macro inputs each need 50 ps of hold at all corners,
       about five hold cells each. At the top that alone is near 20% of cell
       area against a 10% limit.
     - Macro clock pins are clocked about 50 ps early from a planned tap.
       Hold cells are counted in the estimates.
     - The hold-buffer area script (``hold-buffers-<level>``) in the first
       full pass: 2.0% in the slice, 19.4% at the top, which is open in
       ``signoff/pending``.
   * - DR-10
     - serious
     - About 115 mW over the top is near 1.2 W/mm2. With one feed point per
       bump the top alone reads about 4% drop.
     - The share is 0.3% in the slice and 2.1% at the top. M8 and M9 are a
       power-only mesh sized from the target, and each bump is given as
       source points under its pad.
     - Sign-off IR drop of the functional peak at both levels, with the top
       fed at 126 points under the bumps' pads, and the shift workload by
       ``shift-ir-<level>``, in the first full pass. Both levels pass: the
       top reads 1.81% at the functional peak and 0.47% in shift, and both
       levels together 2.48% and 0.65% at 1.25 times the power
       (``ir-budget``).
   * - DR-11
     - minor
     - ``scan_en`` held constant in all modes fails the constraint check,
       and its fall before capture is not timed.
     - In capture ``scan_en`` is free. The clock control samples it, and the
       sampled copy is timed with a multicycle that the clock control
       enforces by holding the groups off.
     - top ``+test=shift`` with the clock-control assertions
   * - DR-12
     - minor
     - With ``hw_ready`` low the delay line's gate is closed when ``rst_n``
       asserts, and gated valid bits keep stale beats through the reset.
     - The core reset forces the functional clock gates open.
     - slice and top ``+test=reset`` (reset under long backpressure), the
       four-state reset simulation
   * - DR-13
     - minor
     - Counted in bytes, uniform 64 to 1,518-byte packets give 251 Gb/s per
       slice at one beat per cycle, under the 255 Gb/s target.
     - Throughput is counted in accepted beats times 256 bits.
     - slice and top ``+test=workload``
   * - DR-14
     - minor
     - A request for D descriptors one entry before the ring end reads past
       the ring.
     - Requests stop at the ring end.
     - top ``+test=config`` (a ring that wraps), top ``+test=workload``
   * - DR-15
     - minor
     - A ring-index row lock held across the ``dr_`` handshake with
       ``dr_ready`` low blocks a doorbell for the row's other queue, and
       with it the completions that would free the host's tags.
     - The fetch index is written back before issue into a request FIFO
       entry reserved in advance. Configuration does not wait on it.
     - top ``+test=backpressure`` (``dr_ready`` low, doorbells on one row),
       Murphi message model
   * - DR-16
     - minor
     - Four 160 um slices with their channels need 664 um in a 660 um top,
       and the slice estimate comes to 53% against 52%.
     - The slice is 81 x 162 um at 52% and the top 140 x 700 um, with a
       channel above each slice.
     - The floorplan check on the placed design in CI (utilization,
       channels, pin sides). It ran on the placed slice in runs 1 to 3 of
       the runs table, where the first synthesis put cells and macros at
       51.9% of the 81 x 162 um slice's core (*First placement of the
       slice*). The top has not been placed yet.
   * - SR-1
     - serious
     - Two requests for one queue carry the same tag and their completions
       return out of order. The fills land in the wrong slots and buffers
       are used out of ring order.
     - The tag carries the first slot, which the completion returns.
       Descriptor ``k`` fills slot ``(first slot + k) mod D``, and slots are
       consumed strictly from the head.
     - top ``+test=order``, slice ``+test=hazards``
   * - SR-2
     - serious
     - A packet is dropped while descriptors are posted, because a consumed
       slot whose report is pending does not count as a request in flight.
     - A consumed slot becomes ``AWAIT``, and a packet that needs an
       ``AWAIT`` slot pauses. Only a ring-empty notice naming the slots no
       request covers, or a disable, makes slots ``EMPTY``. Throughput counts
       only packets that were not dropped.
     - slice ``+test=minsize`` and ``+test=config``, top ``+test=minsize``,
       Murphi message model
   * - SR-3
     - serious
     - The group clocks are not stopped when ``scan_en`` rises, so a captured
       response can be disturbed before it is unloaded.
     - With ``test_mode`` high, the edges after the one that samples a
       change of ``scan_en`` are held off for all groups, and every scan
       flop takes the sampled copy. Clock-control assertions cover both
       edges, and the multicycle on the sampled copy in the constraints
       cites them.
     - top ``+test=shift`` and the assertions
   * - SR-4
     - serious
     - A packet that runs out of buffers midway leaves a partial packet in
       host memory with nothing to mark it.
     - Host writes carry ``hw_error``. The last line of a full buffer is held
       until the next buffer is known to be there or missing. If missing,
       that line carries ``hw_eop`` and ``hw_error``.
     - slice and top ``+test=buffers``
   * - SR-5
     - serious
     - The tester cannot know the phase of the shift clocks, so it cannot
       time the scan ports of each group.
     - ``shift_phase`` marks the cycle that ends with group 0's edge, and the
       scan ports are timed against it. A change of ``scan_en`` takes effect
       only at the end of a five-cycle round.
     - top ``+test=shift``, the shift-mode constraints
   * - SR-6
     - serious
     - The clearing sweep after BIST restarts the generations, so a
       completion outstanding from before BIST can pass the generation
       check.
     - Before BIST starts, the top stops new requests and waits until none
       is outstanding. For ``rst_n`` the host drops its outstanding reads
       before release, and the generation check is no longer claimed to
       cover a core reset.
     - top ``+test=bist`` (BIST started with requests outstanding), top
       ``+test=reset``
   * - CR-1
     - serious
     - A queue disabled and enabled again without a ring packet keeps its
       next slot at the top, while the slice's head returns to slot 0. With
       the next slot at 1 nothing covers slot 0, and the slice's stream stops
       until the next doorbell. Found by the reference model.
     - An enable clears the next slot.
     - model test ``test_reenable_after_odd_fetch_does_not_stall``, top
       ``+test=config``
   * - CR-2
     - serious
     - A consumption report on its way when a queue is disabled and enabled
       again adds to the new credit, so the top fetches more than D
       descriptors and the extra fills are lost with their buffers. Found by
       the reference model and the top bench.
     - The first report after a configuration carries ``qr_flush``, and the
       top ignores the queue's reports from the configuration until it.
     - model test ``test_report_of_old_configuration_is_ignored``, slice
       and top ``+test=config``
   * - CR-3
     - serious
     - The top's own group holds about 7,800 flops with its port registers
       (about 3,500 in the payload and host-write stages alone), more than
       sixteen chains of 400. Found at the first scan stitch of the top.
     - The top's group has 32 chains (``scan_in[95:64]``). Each slice keeps
       sixteen, and its RTL holds 6,182 flops.
     - the flow's scan stitch and the project's scan-chain check
   * - CR-4
     - minor
     - ``pl_ready`` may drop for one cycle after a beat that makes two host
       writes, because the line merge keeps one line in hand. The plan let
       the stream pause only on a slot awaiting a fill. Found by the slice
       bench.
     - The specification allows that one-cycle drop and bounds every other
       one. Aligned buffers still run at one beat a cycle.
     - slice ``+test=buffers``, ``+test=minsize``
   * - CR-5
     - serious
     - Two configurations of one queue in flight (disable and enable, then
       again) let the ``qr_flush`` report of the first close the top's
       ignore window while it still carries consumption of the old ring, so
       the new ring gets credit more than D ahead of fetch. Found by the
       Murphi message model (check ``protocol_flush_window``).
     - Closed. The ring index holds a ring op or an enable op with effect
       at the head of the completion stream while its queue's window is
       open, and tries it again after each flush report of its slice.
       Holding only ring ops and disables of enabled queues is not enough,
       because the count-0 flush report of a ring op then closes a
       following enable's window (check
       ``protocol_flush_hold_enabled_only``).
     - ``make model``: ``protocol_one_queue`` and ``protocol_two_queues``
       pass with the hold, ``protocol_flush_window`` and
       ``protocol_flush_hold_enabled_only`` fail as expected. Slice and top
       ``+test=reconfig`` (two configurations of one queue while its
       consumption is still reported) pass on the fixed RTL. The top run
       does not provoke the fault on the RTL before the fix: there the
       first flush report always arrived before the second configuration.
   * - CR-5.1
     - serious
     - BIST is started while a configuration is held. BIST's quiet state
       closes the report registers and waits for the completion stream to
       empty, so the flush report that the held packet needs is never
       taken, and BIST hangs with every ready low.
     - Closed. The report registers stay open through the quiet state
       (``reports_open``), so the held packet is applied before the run.
     - top ``+test=bist``, three starts 4 to 20 cycles after a ring packet
       and an enable sent back to back: BIST runs to done with the expected
       status and the packets behind the held enable are the first transfers
       after it. Passes on the RTL. With the report registers closed in the
       quiet state, BIST hangs (``BIST not done after 30000 cycles``). The
       model leaves BIST out.
   * - CR-5.2
     - serious
     - A held ring op still loads its ring geometry into the row register,
       which is written back with the old state, and a held op that gives
       no ``cfg_done`` keeps ``cfg_busy`` set and never issues again.
     - Closed. The hold gates the row register's state and geometry loads,
       the item push and ``cfg_done``, and clears ``cfg_busy``. A separate
       ``waiting`` bit stops configuration ops until a flush report.
     - top ``+test=config``, a ring packet with a new base held behind an
       enable, with configurations of two other queues right behind. Passes
       on the RTL. A held ring op that loads its geometry fails it
       (``request for queue 602, which is not enabled``), and so does one
       that keeps ``cfg_busy`` set
   * - CR-5.3
     - minor
     - The hold stops every completion and configuration of all four
       slices. It lasts about 17 cycles without other traffic and can reach
       1,000 to 2,000 cycles behind a report backlog of a few hundred
       queues, from the RTL's timing. A ring packet and an enable sent back
       to back, the usual bring-up, are held too.
     - Open. The cost is stated in *Aspiring-RXP interface*, section "Held
       configuration packets", with the advice to send a batch's ring
       packets before its enables, and the hold measured behind a backlog.
       Whether the host tolerates ``cp_ready`` low for about 1 us is not
       known.
     - top ``+test=workload``, eight reconfigurations under full load after
       the throughput window, then an enable held behind the reports of a
       few hundred queues of slice 0. The longest hold was 20 cycles under
       the workload and 735 cycles behind the counts of 318 queues
       (``FIGURE config_hold_max_cycles 735``), where the interface
       estimates 1,000 to 2,000. No bound is stated, so the run only prints
       it
   * - CR-5.4
     - minor
     - The first model of the hold guarded software's send rules with the
       top's ignore bit, which software cannot see, and never explored
       completions stopped behind a held packet.
     - Closed. The model puts a held packet at the head of the stream, with
       completions and later packets behind it, and software sends freely.
     - ``make model``, ``protocol_one_queue`` and ``protocol_two_queues``
   * - CR-5.5
     - minor
     - A core reset while a packet is held was described as applying it
       afterwards. The completion stage is on the datapath reset, so the
       packet is lost.
     - Closed. *Aspiring-RXP interface*, section "Resets, BIST and sweeps",
       says that a held packet is discarded with the queue state.
     - top ``+test=reset``, ``rst_n`` while an enable holds the stream, then
       a doorbell alone, which must not make the queue fetch. Passes on the
       RTL. A completion stage that keeps its packet through the reset fails
       it (``queue 120 fetched after the reset``)
   * - CR-5.6
     - minor
     - A flush report made during BIST's drain or quiet state stays in the
       slice's report and spare registers, which only ``rst_n`` cleared,
       and closes a window of the first configuration after BIST. It also
       kept ``qr_valid`` high through the sweep.
     - Closed in part. The slice's sweep clears both registers. ``qr_valid``
       can still be high during the slice's BIST and falls in the first
       cycle of its sweep, which *Aspiring-RXP interface* now states. The
       top's report registers are closed then.
     - top ``+test=bist``, two enables of slice 1 applied as BIST starts,
       so that their flush reports wait in the slice, then a ring packet and
       an enable of one of the queues offered through BIST, which must hold
       the stream until the new ring's flush report, with the credit and
       buffer checks. Passes on the RTL. With the slice's sweep no longer
       clearing the report registers it fails (``report across BIST: the
       enable after BIST held the stream for 5 cycles, so a flush report
       from before BIST closed the ring packet's window``)
   * - CR-6
     - serious
     - A request that takes fetch to the producer while credit remains leaves
       slots that no request covers, and no ring-empty notice follows. A
       packet that waits on such a slot pauses its slice until the next
       doorbell. Found by the Murphi message model (check
       ``protocol_no_look_below_credit``).
     - The queue is looked at again after any request that leaves fetch
       below credit.
     - ``make model``, top ``+test=config`` (one descriptor posted below a
       credit of D, a packet over two buffers), which the top without the
       fix passes as well
   * - CR-7
     - serious
     - A packet between buffers when its queue is disabled and enabled again
       takes its next buffer from the new ring, so host memory of the new
       ring holds the tail of an old packet. Found by the Murphi message
       model (check ``protocol_packet_across_gen``).
     - A later buffer taken after the queue's generation changed cuts the
       packet short, as an ``EMPTY`` slot does.
     - ``make model``, slice ``+test=config`` (a new generation while a
       packet waits between buffers)
   * - CR-8
     - minor
     - A look that finds the four-row look map full goes to the map's scan
       of all 256 rows, which moves only while the map is empty. With
       repeated doorbells and minimum-size packets a queue was looked at
       1,082 cycles after the report that asked for it (1,093 to 1,433
       cycles a scan pass under that load). No look is lost, but a packet
       that meets an ``AWAIT`` slot of such a queue pauses its stream for
       that time. Found by the top bench (``+test=reconfig``).
     - Open for release 1.0.1, whose top keeps the four-row map and the
       scan. *Aspiring-RXP interface*, section "Descriptor rings at the
       top", states its bound when idle (two scan passes, 2,048 cycles)
       and that there is none under sustained load. Release 1.1 (*Look
       latency (release 1.1)*, plan and patch) replaces the map with a want
       bit for each of the 256 rows and bounds a look at 11,298 counted
       cycles from the op that asked for it (7,707 without configuration
       packets), as the interface states for that release. On the patched
       RTL, top ``+test=config`` and ``+test=workload`` at seeds 1 to 3
       print 327 to 387 and 838 to 1,176 cycles, against 1,599 to 1,900 and
       2,334 to 2,800 released
     - top ``+test=reconfig`` waits up to 2,500 cycles of a quiet block for
       late looks; a bench mutant that loses looks fails it. The ``config``
       and ``workload`` runs print the longest look latency, 1,599 and
       2,334 cycles, and ``workload`` 4,082 cycles behind the report
       backlog of CR-5.3. The trace of the ``minsize`` run (*Aspiring-RXP
       verification of the top*) charges 43% of its stream cycles to looks
       left to the scan, and a copy of the RTL with no scan gave 346 Gb/s
       against 214, so bounding the look latency also moves the
       minimum-size rate. On release 1.1 the bench waits up to 11,900
       cycles instead of 2,500, asserts the look bound at the ports in
       every run, and prints ``FIGURE look_latency_cycles`` in
       ``workload``, ``config`` and ``reconfig`` (1,349 cycles in
       ``workload``). ``make look-bound`` times the bound itself with a
       probe in every ring index. The rows of CR-9 below give the results

   * - CR-9.1
     - serious
     - The release 1.1 bound counts from the S3 of the asking op, so the
       time a report waits to issue is not part of it, and that wait has no
       bound. A configuration op goes first, and while its row is in S2 a
       report to the same row cannot issue. Doorbells to one row every four
       cycles therefore keep a report for the other queue of that row out
       for as long as they come. The plan's own search prints ``report
       offered to taken unbounded`` for the patched arbitration. A copy of
       the patched RTL was run in the top bench with back-to-back doorbells
       to queue 0 of slice 0, which has a ring but is not enabled, while
       queue 1 consumed four packets. Over 20,000 cycles there were 5,000
       doorbells. The report of queue 1 waited 19,987 cycles at the ring
       index with every later report of slice 0 behind it, and stream 0
       paused for 19,990 cycles on an ``AWAIT`` slot of queue 1. The bench
       still passed. The released RTL behaves the same. With one more rule
       of the kind that ``look_due`` is for a pick (a report that lost a
       free cycle to its row goes ahead of the next configuration op), the
       same run's longest report wait was 5 cycles.
     - Closed for release 1.1 (plan and patch) at the ring index. A report
       that is offered in a free cycle and does not issue sets
       ``report_missed``, and the holder lets it issue after at most one
       turn of each other class. The search bounds the wait at 13 counted
       cycles from offer to issue (7 without configuration ops). The run
       above, repeated on the patched RTL in a copy of the top bench with a
       probe (``+test=review_starve``, seed 1), gave a longest report wait
       of 5 cycles against 19,987 released, and stream 0 paused for 289
       cycles at most against 19,990. In ``peak``, ``minsize``,
       ``workload``, ``config``, ``reconfig`` and ``backpressure`` at seeds
       1 to 3 the longest report wait was 9.
       The report's way out of the slice stays unbounded, because the
       slice's report search is unfair under load and the slices are
       frozen. It is listed for a later release
     - ``scripts/pick_interval.py --arbitration 1.1 --loads``, which prints
       a report wait of 14 cycles counting both ends. ``make
       ring-index-cases``, case ``cr9_1`` with limits of 13 counted cycles
       for a report and 18 for a configuration op: report 6 and
       configuration op 4 on release 1.1, and a report not taken in 2,000
       cycles on the released RTL, which fails it as required. Top
       ``+test=config`` (the case alone with ``+test=report_wait``), with
       the consumer's stream pause held to 11,714 cycles: passes on
       release 1.1, fails on the released RTL (11,715 cycles). ``make
       look-bound`` prints the report waits without checking them (at most
       9)
   * - CR-9.2
     - serious
     - *Aspiring-RXP verification of the top*, section "Results of the
       trace", lists the minimum-size rate as a miss for release 1.1. It
       names the scan's share of the gap (about 46%, with 346 Gb/s in a copy
       without the scan against about 214) as the subject of this change.
       The plan sets no minimum-size target and lowers the rate. With
       ``+warm=10000 +window=20000`` at seeds 1 to 3 the patched copy gives
       181.3, 180.0 and 170.4 Gb/s, 14 to 21% below the released RTL's
       210.7, 227.0 and 214.7 Gb/s at the same seeds. The plan states
       14%, measured on an older bench. The loss comes from the scan taking
       every second pick. Putting the released report rule back into the
       patched copy still gave 171.6 to 184.2 Gb/s. The map of CR-9.3 gave
       336.2 to 341.4 Gb/s in the same windows.
     - Closed for release 1.1 (plan and patch). The scan is gone. The
       scan's share of the gap was about 46%, and the copy without it gave
       about 346 Gb/s, so the plan's target is at least 300 Gb/s in
       ``minsize``, and at least the released rate at each seed. On the
       patched RTL, top ``+test=minsize`` with ``+warm=10000
       +window=20000`` at seeds 1 to 3 gives 344.9, 341.5 and 341.6 Gb/s,
       above the released RTL's rate at every seed
     - the ECO's sign-off goal ``bench_minsize_gbps`` of at least 300 Gb/s
       on sign-off's ``minsize`` run (356.9 Gb/s on release 1.1). Top
       ``+test=minsize`` with ``+warm=10000 +window=20000`` at seeds 1 to 3
       on the sources of ``make eco-sources``, compared by hand with the
       released rate at each seed
   * - CR-9.3
     - serious
     - The plan gives 17,548 cycles as the smallest bound that a change of
       the look map and its arbitration can reach. Its own lower bound is
       2,555 cycles, and the only other maps it compares have 8 and 16
       rows, which keep the scan. A map with one want bit and one named
       queue for each of the 256 rows, picked in turn from a rotating
       pointer, has no scan and cannot overflow. A queue is then looked at
       within 512 picks: up to 256 to reach its row, and 256 more if the
       row named its neighbour. With the plan's own interval of 17 cycles
       (the search gives 17 with ``--no-scan-wait`` as well) that is
       1 + 512 x 17 + 3 = 8,708 cycles. Without configuration ops it is
       6,148 cycles (12). A copy of the patched RTL with such a map, its
       pick registered, passed ``peak``, ``minsize``, ``workload``,
       ``config``, ``reconfig`` and ``backpressure`` at seeds 1 to 3. Its
       longest look in ``peak``, from S3 to S3, was 2,232 to 2,267 cycles,
       where the patch gave 3,272 to 3,297. The map costs far more.
       Synthesis of the map alone gave 5,202 cells and 530 registers a
       slice, against 274 and 58 for the patched map, and as written it
       missed 1 GHz by 174 ps. The plan must show the trade between bound
       and cost, or stop calling its bound the smallest.
     - Closed for release 1.1 (plan and patch). The change is that map,
       with a pick that stays until it is taken and a holder in the ring
       index. The plan derives a bound of 11,298 counted cycles (7,707
       without configuration ops) and tables bound, cost and rate for each
       version. The map costs 2,739 cells and 578 registers a slice against
       249 and 52, and misses the targets of 2,500 cells and 150 ps of slack
       at 1 GHz with 12.1 ps. With the probe in a copy of the top bench,
       the longest look of ``+test=peak`` at seeds 1 to 3, from S3 to S3,
       was 2,300, 2,321 and 2,224 cycles against 4,198, 4,312 and 4,355
       released, and none of the 29 runs exceeded 2,321 counted cycles
     - ``scripts/pick_interval.py --arbitration 1.1 --loads`` for the
       intervals of the bound. ``make look-bound``, 18 runs with a probe in
       every ring index that fail a look later than 11,298 counted cycles:
       all pass on release 1.1, longest 2,321 cycles (``peak``, seed 2) on
       the bench before its look check and 3,268 (the backlog of
       ``minsize``, seed 1) on the current bench.
       The bench's assertion at the ports in every run (11,303 cycles from
       a doorbell, an enable or a request), which the released RTL fails
       in ``minsize`` (11,352 cycles). The ECO's sign-off goal
       ``bench_max_look_latency_cycles`` of at most 11,298
   * - CR-9.4
     - minor
     - The bound leaves out only cycles in which neither item place is
       free, and the proposed interface text does not mention item places
       at all. A configuration op needs an item place but no request entry.
       A look needs both, and ``look_missed`` is set only by a row
       conflict. While one place holds an item that the fill port has not
       taken, each configuration op takes the other place, so back-to-back
       doorbells keep a pick from issuing even though a place is free in
       every second cycle. This was run on one patched ring index with its
       look map, with one configuration item left at the fill port and
       doorbells to queue 20 every four cycles. Enabled queue 10 got no look
       in 60,000 cycles, 30,000 of them with a place free. It got its look
       5 cycles after the item was taken. At the top an item waits while
       its slice's completions are buffered or the slice's fill buffer is
       full, and the plan bounds neither. ``scripts/pick_interval.py`` also
       leaves out the end of a pass. There ``scanning`` falls in the cycle
       after the last write and rises in the next, so no pick is offered
       for 5 cycles rather than 4. With 5 cycles the search gives 18 cycles
       between looks.
     - Closed for release 1.1 (plan and patch). ``look_missed`` is set
       whenever the pick was offered and not taken, also when a
       configuration op took the last item place, and while the look holds
       no other class reserves a place. The bound and *Aspiring-RXP
       interface* state the item-place exclusion. The map has no pass. The
       search gives 22 cycles between takes under full load. The case
       above, repeated on the patched ring index in the ring-index bench
       (``cr9_4``), sees queue 10's look reach S3 12 cycles after its
       enable, where the released RTL gives none. The 11 cycles given
       before came from an older bench that started counting one cycle
       late
     - ``scripts/pick_interval.py --arbitration 1.1 --loads``, and
       ``--arbitration eco``, which models item places and prints
       "unbounded" for the draft. ``make ring-index-cases``, case ``cr9_4``
       with a limit of 22 counted cycles from the pick's offer to its take:
       pick 10 cycles on release 1.1, and no look at queue 10 in 2,000
       cycles on the released RTL, which fails it as required
   * - CR-9.5
     - minor
     - The measured section leaves out the phase of ``workload`` that
       holds an enable behind a report backlog in slice 0. In that phase
       the patched copy holds the completion stream longer, which stops
       completions and configuration of all four slices (CR-5.3).
       ``FIGURE config_hold_max_cycles`` is 1,159, 1,113 and 999 cycles at
       seeds 1 to 3, against 735, 945 and 935 for the released RTL. The
       longest look in that run, from S3 to S3, is 3,324 to 3,591 cycles
       in slice 0, where the plan's table gives 1,876 to 2,075 for the
       run.
     - Closed in part for release 1.1 (plan and patch). The plan's tables
       include that phase. On the patched RTL, top ``+test=workload`` at
       seeds 1 to 3 with the probe gave a longest look of slice 0 over the
       whole run of 2,083, 2,194 and 2,138 cycles (3,893, 3,867 and 3,859
       released), and ``FIGURE config_hold_max_cycles`` 875, 739 and 867
       (735, 945 and 935 released). The hold is still 140 cycles
       above the released figure at seed 1, and we found no cause
     - top ``+test=workload`` at seeds 1 to 3 on the sources of ``make
       eco-sources``, which prints the hold with no limit and asserts the
       look bound at the ports. ``make look-bound`` runs ``workload`` at
       seeds 1 to 3 with the probe, which gave the longest looks above

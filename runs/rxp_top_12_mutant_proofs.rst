Mutant proofs of the top
========================

Sign-off's mutant check leaves four survivors of the top's draw on the
current bench. We applied each of them by hand to a copy of the RTL in the
build folder, in the one instance that the draw names, and ran the twelve
runs of the top bench on the copy. All four copies pass every run. None of
the four changes a value that *Aspiring-RXP interface* defines at the ports,
and the bench may not refer to the slices' registers, because sign-off's
design check refuses a bench that reaches inside the design. So we sought
proofs instead of checks.

.. code-block:: text

   survivor 13 (all): rtl/rxp_slice_control.sv:95: 'mode == MODE_SWEEP' inverted, in the logic of u_slice2.u_control.start_pending
   survivor 92 (control): rtl/rxp_rotator.sv:254: u_slice2.u_rotator.phase stuck at 0 in '~phase', in the logic of u_slice2.u_rotator.lo_load
   survivor 100 (control): rtl/rxp_rotator.sv:265: g_slice[0].u_ring_index.u_mbist.rst_n stuck at 1 in '!rst_n', in the logic of u_slice0.u_rotator.u_lo_gate.enable
   survivor 104 (control): rtl/rxp_mbist.sv:93: 'element == 3'(ELEMENTS - 1)' stuck at 0 as the condition of 'end else if (element == 3'(ELEMENTS - 1)) begin', in the logic of u_slice2.g_desc[1].u_desc_bist.element

Miters
------

Each proof places the RTL module and a mutated copy of it side by side in a
miter, with the same inputs, and asserts that their outputs agree. The
inputs are free, so a proof at module level holds for every instance in the
top. The first cycle is a reset, and the reset input stays free after it,
so a core reset can come in any later cycle. SymbiYosys reads both copies
with Yosys and proves the miter with ABC's ``pdr``. ``make mutant-proofs``
copies the RTL files into the build folder, applies each mutation from the
scripts in ``tests/cases/mutant_proofs``, runs every proof and bad input on
four jobs and prints one verdict a case. A proof that times out or ends in
an error prints UNDECIDED. The miters and proof scripts are in
``tests/formal``.

The mutations follow the draw's text. The draw of mutant 104 sticks the
condition in the logic of the element register alone, so its script adds
the count to the branch that ends the run and leaves ``testing`` and
``flush`` as they are. A first copy that stuck the whole condition kept the
engine running, and its miter failed at the end of the march, at
``bist_ce``.

The rotator's registers behind kit clock gates need two steps before a
single-clock proof. The script moves each gate's enable onto its registers
(``formalff -declockgate``) and then leaves the gate's latch transparent, so
a register loads on exactly the cycles in which its gate would pass the
clock edge. The script stops if any latch or any other register clock is
left. Both rotator copies power up with zeros, and the proof merges the
registers that they share (ABC's ``scorr``) before ``pdr``. A reset in a
later cycle finds arbitrary data in the registers without a reset. The
other proofs let every register power up with any value.

Host writes
-----------

The rotator's output ports are the slice's host-write port, with the same
names, and the top's host-write stage (``u_hw_stage``, an ``rxp_skid``)
carries each write as one word under its own valid and ready. The miter of
mutants 92 and 100 compares ``in_ready`` and ``hw_valid`` in every cycle.
While ``hw_valid`` is high it compares ``hw_addr``, ``hw_first``,
``hw_last``, ``hw_queue``, ``hw_sop``, ``hw_eop``, ``hw_error`` and each
byte of ``hw_data`` from ``hw_first`` to ``hw_last``.

Both mutants change only when the lower-half register and its
``lo_first`` and ``lo_sop`` are loaded. They hold the lower half of a line
for the upper-half beat that follows, and the miter needed three facts of
the rotator's input stream.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why it holds
     - Miter's counterexample without it
   * - ``test_mode`` is low
     - *Aspiring-RXP interface* keeps it low in functional operation
     - with every gate open, the data of a held write reloads from
       lower-half registers that the two copies hold differently
   * - ``in_valid`` rises only while ``in_ready`` is high
     - ``write_valid`` of ``rxp_split`` includes ``write_ready``, proved
       with free inputs
     - the skid takes the offered beat over the one that it holds, and
       ``hw_first`` differs 7 cycles after the reset
   * - a beat with ``in_fresh`` low follows another beat accepted since the
       reset, and starts in the other half of the line
     - the split moves the address of a buffer's next beat on by 32 bytes
       and marks the beat after a buffer's end fresh, proved with free
       inputs
     - mutant 92 gives a different ``hw_first`` to an upper-half beat after
       an upper-half beat, and mutant 100 different bytes to a first
       upper-half beat after a reset

The split and the rotator share the slice's reset, and every beat that the
split writes is a beat that the rotator accepts. So the proof of the split
holds the rotator proofs' assumptions in every slice. The second
counterexample also shows that the skid relies on the split. It loads
whenever its beat register is full, not only while ``in_ready`` is high.

Mutant 13
---------

At the slice control's own ports the mutant differs from the RTL. With the
inputs free, the miter fails a few cycles after the reset. There
``bist_run`` rises in the reset sweep and is still high when the sweep
ends, where the RTL starts a test and the mutant does not. The start is
remembered only to be read at the end of a sweep, and only while
``bist_run`` is high, so the miter passes under one assumption, that
``bist_run`` is low in every cycle in which ``sweep_last`` is high.

We did not prove that assumption at the top. It holds for these reasons in
the RTL.

- ``rxp_bist_control`` raises ``bist_run`` only in its RUN state, and a core
  reset clears it together with the slices. RUN is reached only through
  IDLE, which needs every slice's ``bist_busy`` low, that is every slice in
  traffic. A slice leaves traffic only on a rise of ``bist_run``. So
  ``bist_run`` is low through every reset sweep and rises only while all
  four slices are in traffic.
- On that rise every slice enters its drain in the same cycle and stops
  accepting. Nothing then issues into its cache-state pipeline, which holds
  an operation for at most four cycles, so every slice starts its test
  within about five cycles of the rise.
- The 256-row descriptor engines set the length of a slice's test, which
  is the same in all four slices. The slices therefore raise ``bist_done``
  and start their clearing sweeps within about four cycles of each other.
  The top's engines (ring index, 256 rows, and completion buffer, 64 rows)
  start on the rise itself and end earlier.
- The top registers the done inputs once and clears ``bist_run`` as it
  leaves RUN, two cycles after the last slice's ``bist_done`` rises and
  about six cycles after the first slice's sweep starts. ``sweep_last``
  comes in the sweep's 128th cycle. A stop from the TAP clears
  ``bist_run`` earlier still.

A proof of this at the top would have to relate the progress of the
engines of four slices, and we did not attempt one. The mutant stays
undecided.

Mutant 104
----------

The mutant lets the element register of one March C- engine count on to 6
when the engine ends. The miter compared every output of ``rxp_mbist`` in
every cycle after a reset, with the parameters of the drawn instance (8
address bits, 64 data bits, 256 rows), and ``pdr`` proved it in under a
second. The equivalence checker's proof (commands and verdicts kept with
the tools' logs) went through a synthesized netlist of the mutant, and this
one compares RTL with RTL.

Bad inputs
----------

Each case below applies a second edit after a survivor's own (or one edit
to the split) and runs the same proof, which must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Second edit
     - Failing assertion
     - Cycle
   * - ``mutant_13_bad``
     - the end of a sweep starts a test without looking at ``bist_run``
     - ``accepting_next``
     - 5
   * - ``mutant_92_bad``
     - the lower-half register takes every byte from the beat
     - bytes inside ``hw_first`` to ``hw_last``
     - 5 to 9
   * - ``mutant_100_bad``
     - the lower half's ``sop`` is never stored
     - ``hw_sop``
     - 5
   * - ``mutant_104_bad``
     - element 6 writes ones
     - ``bist_wdata``
     - 2,562
   * - ``split_stream_bad``
     - the beat after a buffer's end is not marked fresh
     - the beat does not start in the other half of the line
     - 3

Results
-------

``make mutant-proofs`` took 66 to 86 seconds over four runs on a shared
machine, 4 jobs, 2.5 to 3.0 minutes of processor time. The lines below are
from the third run.

.. code-block:: text

   Verdict    Case             Proof                                                           Time  Expected
   PASS       mutant_13        rxp_slice_control, if bist_run is low at every sweep end         1 s  PASS
   FAIL       mutant_13_bad    rxp_slice_control, mutant 13 and sweep ends blind to bist_run     1 s  FAIL
   PASS       mutant_92        rxp_rotator, host writes within hw_first to hw_last             29 s  PASS
   FAIL       mutant_92_bad    rxp_rotator, mutant 92 and the lower half from one beat         17 s  FAIL
   PASS       mutant_100       rxp_rotator, host writes within hw_first to hw_last             60 s  PASS
   FAIL       mutant_100_bad   rxp_rotator, mutant 100 and the lower half's sop lost            9 s  FAIL
   PASS       mutant_104       rxp_mbist, every output from a reset                             2 s  PASS
   FAIL       mutant_104_bad   rxp_mbist, mutant 104 and element 6 writing ones                52 s  FAIL
   PASS       split_stream     rxp_split, the beat stream that the rotator proofs assume        1 s  PASS
   FAIL       split_stream_bad rxp_split, a buffer end not marking the next beat fresh          1 s  FAIL
   mutant-proofs: 10 as expected, 0 not

The rotator proofs took 28 to 36 seconds (mutant 92) and 39 to 77 seconds
(mutant 100) over the four runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
     - Outcome
   * - 13
     - different at the slice control's ports
     - equal at the slice control's ports while ``bist_run`` is low at
       every end of a sweep, which is argued for the top and not proved
     - survivor, undecided
   * - 92
     - 433 host writes of the bench differ, in undefined bytes alone
     - equal in every field and every defined byte of every host write,
       under the split's stream, which is proved
     - survivor, proved to change nothing that the interface defines
   * - 100
     - 3 host writes of the bench differ, in undefined bytes alone
     - as mutant 92
     - survivor, proved to change nothing that the interface defines
   * - 104
     - equal to the RTL from a reset, through a synthesized netlist
     - equal to the RTL at every output from a reset, RTL against RTL
     - survivor in sign-off's count, proved equivalent

Sign-off's mutant check replaces a survivor only on its own proof, so it
still counts all four.

Host writes of the bench
------------------------

Before the proofs, a copy of the bench printed a hash of the bytes inside
and outside ``hw_first`` to ``hw_last`` of every host write, and we compared
the RTL with each copy over the twelve runs. The fields compared were the
line address, ``hw_first``, ``hw_last``, ``hw_queue``, ``hw_sop``,
``hw_eop``, ``hw_error`` and the cycle of the write.

.. list-table::
   :header-rows: 1

   * - Copy
     - Host writes
     - Fields differ
     - Bytes inside differ
     - Bytes outside alone differ
   * - mutant 92 (slice 2)
     - 119,320
     - 0
     - 0
     - 433, of which 236 in ``workload`` and 90 in ``minsize``
   * - mutant 100 (slice 0)
     - 119,320
     - 0
     - 0
     - 3, after the core resets of ``reset`` (2) and ``bist_reset`` (1)

A write differs under mutant 92 when a fresh buffer starts in the upper
half of its line and the rotator's beat before it also started in an upper
half. Under mutant 100 it differs when the first such line after a core
reset comes before any beat in a lower half.

Not proved
----------

- The assumption of the mutant 13 proof at the top, so mutant 13 remains
  undecided.
- The top's host-write stage, which we take to carry each write unchanged
  from its valid and ready alone.
- The rotator copies powering up with anything other than zeros. Every
  later reset is covered with arbitrary data.
- Scan. ``test_mode`` is held low in the rotator proofs, and the scan
  chains, which are stitched after synthesis, are in no proof.
- The engines of ``rxp_mbist`` with other parameters. Mutant 104 was drawn
  in a 256-row descriptor engine, which is what the proof reads.

Sign-off's mutant check on the bench of *Aspiring-RXP top verification*
(``--only mutants,coverage``, 4 cores) gave the same count as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - Released bench
     - This bench
     - Bar
   * - all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

Mutant proofs of the top
========================

Sign-off's mutant check leaves four survivors of the top's draw on the
current bench. We applied each of them by hand to a copy of the RTL in the
build folder, in the one instance that the draw names, and ran the twelve
runs of the top bench on the copy. All four copies pass every run. None of
the four changes a value that *Aspiring-RXP interface* defines at the ports,
and the bench may not refer to the slices' registers, because sign-off's
design check refuses a bench that reaches inside the design. So we sought
proofs instead of checks, and compared host writes where no proof could
hold.

.. code-block:: text

   survivor 13 (all): rtl/rxp_slice_control.sv:95: 'mode == MODE_SWEEP' inverted, in the logic of u_slice2.u_control.start_pending
   survivor 92 (control): rtl/rxp_rotator.sv:254: u_slice2.u_rotator.phase stuck at 0 in '~phase', in the logic of u_slice2.u_rotator.lo_load
   survivor 100 (control): rtl/rxp_rotator.sv:265: g_slice[0].u_ring_index.u_mbist.rst_n stuck at 1 in '!rst_n', in the logic of u_slice0.u_rotator.u_lo_gate.enable
   survivor 104 (control): rtl/rxp_mbist.sv:93: 'element == 3'(ELEMENTS - 1)' stuck at 0 as the condition of 'end else if (element == 3'(ELEMENTS - 1)) begin', in the logic of u_slice2.g_desc[1].u_desc_bist.element

Proofs
------

For mutants 13 and 104 we compared the mutated module with the RTL module.
Synthesis turned the mutated module into a netlist and proved that
netlist equal to the mutated RTL, and the equivalence checker compared it
with a reference of the RTL module from a reset of one cycle, with
registers free to differ. A proof at module level holds for the instance in
the top. The commands and the checker's verdicts are in
``tools/logs/rxp_top_mutant_proofs.txt``.

Mutant 104 only lets the element register of one March C- engine count on
to 6 when the engine ends. The checker proved it equal to the RTL in 25
seconds. As a control we also made element 6 write ones, which the RTL
never does, and the checker found that copy different at the write data,
5,308 cycles after the reset, after a full run. Sign-off's own prover
leaves this mutant undecided, so the mutant check still counts it as a
survivor.

Mutant 13 is not equal at the slice control's own ports. The checker found
a difference in the fifth cycle after the reset. With the control's inputs
free, ``bist_run`` can rise in traffic and still be high when the sweep
ends, and the mutant then starts a second run. In the top ``bist_run`` falls within a few cycles of the end of the last BIST
engine, long before the 128-cycle sweep of any slice ends. A proof of that
at the top would have to relate the progress of all 25 engines, and we did
not try it, so the mutant stays undecided.

Host writes
-----------

Mutants 92 and 100 change the rotator's lower-half register, which fills
the bytes below ``hw_first`` of a line that a fresh buffer starts in its
upper half. The interface leaves those bytes undefined. A copy of the bench
printed a hash of the bytes inside and outside ``hw_first`` to ``hw_last``
of every host write, and we compared the RTL with each copy over the twelve
runs.

The field columns are the line address, ``hw_first``, ``hw_last``,
``hw_queue``, ``hw_sop``, ``hw_eop``, ``hw_error`` and the cycle of the
write.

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
half. A count added to that copy's rotator found this 236 times in
``workload``. Under mutant
100 it differs when the first such line after a core reset comes before any
beat in a lower half.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench
     - Proof or comparison
     - Outcome
   * - 13
     - passes every run
     - different at the slice control's ports, not tried at the top
     - survivor, undecided
   * - 92
     - passes every run
     - 433 host writes differ, in undefined bytes alone
     - survivor, not equivalent
   * - 100
     - passes every run
     - 3 host writes differ, in undefined bytes alone
     - survivor, not equivalent
   * - 104
     - passes every run
     - equal to the RTL from a reset
     - survivor in sign-off's count, proved equivalent

Not checked: a proof of mutant 13 at the top, and a proof that mutants 92
and 100 change nothing but the undefined bytes under every input. The
comparison covers only the writes of the twelve runs.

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

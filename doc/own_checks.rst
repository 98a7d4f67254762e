Aspiring-RXP own sign-off checks
================================

The sign-off command judges timing, layout, power, drop and the testbench at
each level of Aspiring-RXP. Some targets of *Aspiring-RXP specification*
(section "Sizes and margins") lie outside what it measures, and so do scan
shift through the chains, memory BIST on the final netlists, the reset in
four states and timing across the hierarchy. We cover them with short scripts
in ``scripts/signoff`` and benches in ``tests/scan`` and ``tests/bist``. Each
script reads what the flow left for a level, never starts the flow, and ends
with a line that says PASS or FAIL. A missing input, a report line that
cannot be read or a crash is a failure.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Script
     - Target
   * - scan shift through every chain
     - ``scan-shift-<level>``
     - ``tests/scan/scan_tb.sv``, ``tests/scan/write_chains.py``
     - scan shift passes in simulation on the final netlist
   * - memory BIST of all 25 macros
     - ``bist-final``
     - ``tests/bist/bist_tb.sv``, ``tests/bist/cell_models.py``
     - BIST passes through the TAP on the final netlists of both levels, and a
       stuck bit in one macro sets that macro's fail bit alone
   * - scan chain rules
     - ``scan-rules-<level>``
     - ``scan_rules.py``
     - at most 400 flops a chain, each chain within one group, design
       review DR-7
   * - reset in four states
     - ``reset-x-<level>``
     - ``reset_tb.sv``
     - no control output is unknown after reset, design review DR-12
   * - SLVT share
     - ``slvt-share-<level>``
     - ``slvt_share.py``
     - at most 28% of cells
   * - hold buffers
     - ``hold-buffers-<level>``
     - ``hold_buffers.tcl``
     - under 10% of cell area in functional and shift modes, design review
       DR-9
   * - clock skew and insertion delay
     - ``clock-tree-<level>``
     - ``clock_tree.tcl``
     - reported for every clock of each level
   * - slice utilization
     - ``utilization-rxp_slice``
     - ``utilization.py``
     - cells, taps and macros over the core, at most 52%
   * - flat timing across the hierarchy
     - ``flat-timing``
     - ``flat_timing.tcl``
     - no negative slack in any mode at the slow and fast corners
   * - static drop at 1.25 times the power
     - ``ir-budget`` (with ``shift-ir-<level>``)
     - ``ir_budget.py``, ``shift_ir.tcl``
     - at most 3% per rail for the functional and the shift workload,
       design review DR-10

``<level>`` is ``rxp_slice`` or ``rxp_top``. The limits stand once, in
``checks.mk``, and the scan groups of each level in
``scripts/signoff/scan_groups.toml``.

Running
-------

``make own-checks`` runs every check on both levels, goes on after a
failure, and closes with a count of passed and failed checks. The checks
read the stage named by ``OWN_CHECK_STAGE`` (``6_final`` by default) from
each level's results folder. ``OWN_CHECK_RESULTS_<level>`` points a level
at another folder, for example a copy of a placement that the flow is
rebuilding:

.. code-block:: sh

   make scan-rules-rxp_top OWN_CHECK_STAGE=3_3_place_gp \
     OWN_CHECK_RESULTS_rxp_top=build/own_checks/placed/rxp_top \
     OWN_CHECK_RESULTS_rxp_slice=build/own_checks/placed/rxp_slice

Everything is written under ``build/own_checks``, and layout sessions use
four threads (``OWN_CHECK_THREADS``). ``make own-checks-cases`` shows each
check failing on its bad input from ``tests/cases/own_checks`` and passes
only when every check fails with the line that names the fault. The
top-level ``Makefile`` includes ``checks.mk``. The simulator's command and
the router's error format stand in ``tools/own_checks.mk``, and the layout
checks run in the router through the stock flow's ``run`` target.

Scan shift
----------

``write_chains.py`` traces every chain of the netlist from ``scan_in[k]``
through the ``SI`` pins of the scan flops to ``scan_out[k]``. Buffers and
inverters between links are followed, and each inverter and each flop (the
kit's ``SDFH`` has only ``QN``) flips the chain's polarity. The result is a
length and a polarity for each chain, which the bench includes. At the top
the slices' netlists are read with the top's, so the slices' chains are
traced through their ports.

The bench loads the netlist in Verilator with cell models that Yosys writes
from the kit's typical Liberty files at run time, the clock gate model in
``tests/models`` and the macro models in ``sim/``. Flops start from random
values. It holds ``test_mode`` and ``scan_en`` high and shifts a random
pattern of the longest chain's length plus 200 bits into every chain. Before
each shift edge of a chain's group it samples ``scan_out`` and compares it
with the bit given that many edges earlier, after the chain's length in
edges, in the chain's polarity.

- At the slice ``clk`` is driven directly, so every edge shifts.
- At the top the reset first sets up the clock control. The bench then
  follows ``shift_phase``, as a tester does: group ``g`` shifts on the edge
  that closes the cycle ``g`` cycles after one in which ``shift_phase`` is
  high.

A chain fails if any compared bit differs or if its group did not get all
its edges within the time-out. The bench only counts rising edges, so a
falling-edge scan flop in a chain stops the trace.

Scan chain rules
----------------

``scan_rules.py`` traces the same chains and checks them against the scan
groups that *Aspiring-RXP interface* gives in its port tables:

- every group has its chains, and chain ``k`` ends at ``scan_out[k]``,
- no chain holds more than 400 flops,
- every flop of a chain lies in the group's instance and is clocked from
  the group's clock (the slice's ``clk`` port, or the group's gate in the
  clock control at the top), traced back through buffers and functional
  clock gates,
- no flop of the TAP, the clock control, the reset synchronizer or a
  synchronizer's first stage is on a chain,
- every scan flop is on a chain, and every other flop is one of those that
  must not be scanned.

Reset in four states
--------------------

``reset_tb.sv`` runs the RTL of a level, as its design description lists
it, in the simulator, which starts every variable unknown. ``rst_n`` and
``trst_n`` are held low for 16 cycles with every ready input low, then
released together with the readies raised. Valid inputs are low, and every
data input stays unknown, since no output may depend on data that no valid
qualifies. When the clearing sweep has ended (``bist_busy`` low in the
slice, every ``pl_ready`` and ``cp_ready`` high at the top, within 5,000
cycles), the bench watches the control outputs for 200 cycles:

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs watched
   * - slice
     - ``pl_ready``, ``hw_valid``, ``fl_ready``, ``qr_valid``, ``qr_queue``,
       ``qr_count``, ``qr_flush``, ``bist_busy``, ``bist_done``,
       ``bist_fail``, ``st_drop_count``
   * - top
     - ``pl_ready``, ``hw_valid``, ``dr_valid``, ``cp_ready``,
       ``st_drop_count``, ``tdo``, ``shift_phase``

``tdo`` is driven in every TAP state, so it is watched throughout.

SLVT share
----------

``slvt_share.py`` counts the standard cells of a netlist by threshold, from
the cell name's suffix (``_SL``). Tap, filler and decap cells, which have no
pins, and macros are not counted. At the top the slices' netlists are read
too, and each level, the top's own logic and each slice, must stay within
28%, so the whole block does as well.

Slice utilization
-----------------

``utilization.py`` reads the slice's final DEF and sums the LEF areas of its
cells, taps and macros. Fill and decap cells, which the flow puts into the
empty rows after routing, are left out. The core is the box of the rows.
The specification asks for slices at 52%, which we read as an upper bound.

Hold buffers
------------

The flow's hold repair names every buffer that it inserts ``hold<N>``.
``hold_buffers.tcl`` sums their area against the area of every logic cell of
the database (taps, fillers, decaps and macros left out). The flow repairs
hold in one pass on constraints that hold every mode at once, so the one
figure covers the functional and the shift mode. A database without a clock
tree has had no hold repair and fails.

Clock skew and insertion delay
------------------------------

``clock_tree.tcl`` reads a database with its tree and the constraints of the
functional and the shift mode, one session each, and reports for every
clock and corner the earliest and latest arrival at its registers' clock
pins and their spread. The specification bounds neither, so the check fails
only when the database has no tree, when a clock reaches no register, or
when a report cannot be read.

Flat timing
-----------

``flat_timing.tcl`` links the top's netlist with the slice's netlist (not its
timing views), reads the top's parasitics and the slice's for each slice
instance (``read_spef -path``), and times the functional, capture and shift
mode constraints of the top at the slow and fast corners with propagated
clocks, one corner a session, as sign-off times them. The slice's SRAMs are
timed from their own views, with the slice's 10% derate on them. With both corners in
one session the port budgets count from the register nearest the mean at
both corners at once, which at the slow corner stood 49 ps from that
corner's mean (top run 31). It fails on negative setup or hold slack, on
any driver with a load but without parasitics, on any leaf instance without
a timing model, and on a missing netlist, view or parasitics file. Before
the last of these was added, the slice's SRAMs were empty boxes in the check
and the paths through them went untimed with only a warning.

The top's sign-off counts the port budgets from the top's own registers,
with each slice as its timing view. In the flat design the slices'
registers, clocked 40 ps after the top's (``BLOCK_CLOCK_LATE``), are clk's
registers too, so the check names the slice instances in
``rxp_flat_blocks`` before it reads the constraints, and the top's SDC then
counts the budgets from the top's register nearest the mean of the top's own
registers (``rxp_top_reference``). It prints the register of each mode.
The parasitics are sign-off's own extraction of each level at SS and FF
(``build/signoff/<level>/parasitics``), so the check runs after both
levels' sign-off runs. On the flow's extraction it counted the budgets at
the slow corner from a register clocked 592 ps after ``clk``, where the
top's sign-off counts from one about 690 ps after it (top run 42).

The check reads the port budgets more strictly than sign-off. The router's
timer, in which it runs, derates the clock path of a budget's reference
register against the check (late for hold, early for setup), while
sign-off's report shows that register's clock early for hold, without
common-path credit. On ``scan_out[68]`` in shift mode at FF that put the
reference 52.5 ps later than sign-off did (top run 42, *Port repair in
sign-off's modes* in ``runs/``). We keep the stricter reading.

Static drop at 1.25 times the power
-----------------------------------

The specification allows 3% per rail at 1.25 times each workload's power.
Drop is proportional to current, so the levels' drops at the workload's own
power are added and scaled by 1.25. The shares of 0.3% (slice) and 2.1%
(top) hold at the workload's own power and add up to exactly 3% / 1.25.

- Functional peak: the drop per net comes from sign-off's own ir check in
  ``build/signoff/<level>/report.json``. Sign-off already holds each level
  to its share, so only the sum is judged here.
- Shift workload: sign-off does not analyze it. ``shift_ir.tcl`` reads the
  final database at the typical corner with the shift-mode constraints,
  gives every register output an activity of one half per edge of its own
  clock, holds the inputs and the SRAMs' inputs still (only their clocks
  run), and runs the power grid analysis. The slice is fed at its M6 straps,
  which are its supply pins. The top is fed at a 50 um bump array with 16 um
  pads and every other bump on each net, and each slice instance draws the
  slice's own shift power. Each level is held to its share and the sum to
  3% at 1.25 times the power.

The top's bump model stands in for the feed points that sign-off is given,
so the shift figures of the top are estimates until both use the same
sources.

Memory BIST on the final netlists
---------------------------------

``bist_tb.sv`` runs the routed top's ``6_final.v`` with the routed slice's
``6_final.v`` in its four instances, the macro models in ``sim/``, the cell
models of the scan bench, and the models in ``tests/models`` for the clock
gates and for the tap, filler and decap cells, which are empty modules. Before
the first case, ``cell_models.py`` reads both netlists and fails if any cell
has no model. The check runs in the simulator, which takes the whole netlist
and starts every variable unknown. Each case is a run of its own at four
threads.

The bench holds every valid input low and every ready input high, with
``test_mode`` and ``scan_en`` low. It releases ``rst_n`` and ``trst_n``
together and waits until every ``pl_ready`` and ``cp_ready`` is high after
the clearing sweep. Through the TAP it then reads ``IDCODE``, sets the start
bit of ``BIST_CONTROL`` and polls ``BIST_STATUS`` until done is set and busy
is clear. ``clk`` runs at 1 ns and ``tck`` at 20 ns. A case passes when

- no status bit is unknown and pass never shows before done,
- the fail bits are exactly those of the case, and pass is set only when
  there are none,
- BIST ends within 200,000 cycles and the readys rise again after the
  sweep that follows it.

March C- is the only pattern that the engines have. A fault case sets
``+sram_stuck`` to the end of one macro's instance path and
``+sram_stuck_bit`` to a data bit, and that macro's model then reads this bit
of row 20 as one, which the r0 reads find. The bits lie in different compare
groups of the engines. Every
model that takes the fault prints a line, and the check wants exactly one
such line in a fault case and none in the fault-free case. The faulty macros
lie in different slices, so a slice order swapped between ``bist_fail`` and
``BIST_STATUS`` shows as well.

.. list-table::
   :header-rows: 1

   * - Case
     - Stuck bit in
     - Data bit
     - Expected fail bits
   * - ``fault_free``
     - none
     -
     - none, pass set
   * - ``cache_state``
     - slice 1, cache state (``u_slice1``, ``u_state_ram``)
     - 63
     - 5
   * - ``descriptor``
     - slice 2, descriptor cache macro 3 (``g_desc[3]``)
     - 37
     - 14
   * - ``ring_index``
     - ring index macro of slice 3
     - 130
     - 23
   * - ``completion``
     - completion buffer
     - 255
     - 24

Each case prints one line with its status, and the check ends with
``BIST PASS`` or ``BIST FAIL: N of 5 cases``. A missing netlist, a cell
without a model, an error of the simulator and a case that runs longer than
600 s fail.

*Aspiring-RXP top verification* (section "Gate-level runs") lists which
netlist each gate-level run reads. Sign-off's runs of the top simulate the
slices from their RTL and complete BIST only with every macro faulty, so they
already check that all 25 fail bits can be set and read through the TAP on
the routed top. Sign-off's runs of the slice tell a faulty descriptor cache
from a faulty cache state on the routed slice. At the top none of them runs
a fault-free BIST to its end or a fault in one macro alone, and none
simulates the slices' netlists inside the top. These are what
``bist-final`` adds.

In its first runs every case passed, each BIST was seen done within 4,620
cycles of the start bit (the figure includes the TAP's polling), and the
whole check took 38 to 137 s at four threads, depending on the machine's load.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected line
   * - scan shift
     - ``scan_enable_tied.sed``: the first scan flop's ``SE`` tied low
     - ``SCAN FAIL: 1 of 16 chains``
   * - memory BIST
     - ``bist_fail_tied.sed``: the output buffer of the slice's ``bist_fail[4]``
       fed from 0, run with the ``descriptor`` case alone
     - ``descriptor: FAIL, ... fail bits 0000000 ... expected fail bits
       0004000``
   * - scan chain rules
     - ``clock_control_scanned.sed``: a top chain flop renamed into the
       clock control
     - ``FAULT: chain 70 holds u_clock_control...``
   * - reset in four states
     - ``drop_count_unreset.sed``: the reset of the slice's drop counter
       removed
     - ``RESET FAIL: 1 of 11 control outputs unknown``
   * - SLVT share
     - ``all_slvt.sed``: every RVT cell made SLVT
     - ``SLVT FAIL: rxp_slice over the limit``
   * - hold buffers
     - ``hold_buffers_added.tcl``: one hold buffer added for every cell
     - ``HOLD BUFFERS FAIL: ... of cell area``
   * - clock tree
     - ``clock_cut.tcl``: the clock port cut from its tree
     - ``FAULT: clk reaches no register``
   * - slice utilization
     - ``unknown_master.sed``: a macro's master renamed
     - ``UTILIZATION FAIL: no LEF size for ...``
   * - flat timing
     - ``flat_derated.tcl``: late delays tripled
     - ``FLAT TIMING FAIL: ... setup slack -...``
   * - flat timing
     - the slice's SRAM views left out
     - ``FLAT TIMING FAIL: ... no timing model``
   * - static drop
     - ``ir_top_over_report.json``, ``ir_top_over_shift.tsv``: the top at
       2.3% in both workloads, with ``ir_slice_report.json`` and
       ``ir_slice_shift.tsv``
     - ``FAULT: functional, VDD: 3.225% at 1.25 times the power, over 3%``

Results
-------

On the layouts of release 1.0 (slice run 16 and top run 44, in a clean
checkout of commit ``8d8a8b7`` after both levels' release runs) every own
check passes, flat timing included (setup +7.8 ps, hold +2.8 ps); the lines
stand in ``runs/rxp_top_10_release.rst``. ``make case-flat-timing`` failed
there on both of its bad inputs as expected (``FLAT TIMING FAIL: mode func:
setup slack -2423.5 ps`` and ``20 instances have no timing model``). The
other cases were not run again on these layouts. On slice run 16 and top
run 42, before the port repair, flat timing missed by up to 1.9 ps on port
paths (``runs/rxp_top_08_signoff.rst``).

In the first full pass the checks ran on the final stage (``6_final``) of
slice run 12 and top run 20, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - scan shift
     - pass, 16 chains, 6,207 flops, 588 shifts each
     - pass, 96 chains, 34,938 flops, 588 shifts each
   * - scan chain rules
     - pass, 387 to 388 flops a chain
     - pass, the top's 10,110 flops in 32 chains of 315 to 316
   * - reset in four states
     - pass, 11 control outputs known 128 cycles after reset
     - pass, 7 control outputs known 259 cycles after reset
   * - SLVT share
     - pass, 0.3% (92 of 26,319)
     - pass, 3.2% of the top's own 56,099 cells, 1.4% with the slices
   * - hold buffers
     - pass, 1,050 buffers, 83.3 of 4,129.8 um2, 2.0%
     - fails, 18,514 buffers, 1,528.8 of 7,890.5 um2, 19.4%
   * - clock tree, slow corner
     - ``clk`` 144.1 to 269.9 ps, skew 125.9 ps
     - ``clk`` 226.9 to 628.7 ps, skew 401.9 ps
   * - slice utilization
     - fails, 57.7% of the 12,602 um2 core
     -
   * - flat timing
     -
     - fails, func and capture -33.4 ps setup and -135.1 ps hold, shift
       -20.5 ps and -122.3 ps
   * - shift drop, typical corner
     - pass, 8.63 mW, 0.048% on both rails
     - pass, 61.1 mW, 0.45% on VDD, 0.47% on VSS
   * - drop at 1.25 times the power, both levels
     - pass, functional 2.48% and shift 0.65%, both on VSS
     -

``make own-checks-cases`` ran on the results of top run 19 and slice run 12,
and every check failed on its bad input with the expected line.

The flat timing's port budgets count from the mean clock arrival over all
registers, the slices' included, while sign-off reads the slice's timing
views and counts from the top's registers alone, so the two differ. Its
worst hold paths are those of the input ports that sign-off also reports,
and its worst setup path is a host-write output with hold buffers on it.
The top's shift drop first stopped on the mesh (PSM-0021), because the
platform gives M8 and M9 no resistance; the script now sets the values of
the kit's extraction rules for them. The SRAMs' power and timing rest on
typical-only views, so the drop and the timing figures that touch them are
estimates. Misses stand in ``signoff/pending``, which is empty for
release 1.0.

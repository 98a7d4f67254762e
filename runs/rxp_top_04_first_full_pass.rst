First full pass of the top
==========================

Runs 16 to 20 took the top from synthesis to its GDS (``make
top-final``), on the slice of this pass. Run 19 had a first whole sign-off
run, whose findings brought one RTL change and fixes to the constraints and
the configuration, and run 20, on the frozen RTL, had the whole sign-off run
in every mode that this pass ends with (``signoff run signoff/rxp_top.toml
--record -j 8``). Each run restarted from the stage that its change
touched.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stopped at
     - What stopped it
   * - 16
     - the RTL with the sampled scan enable, 160 x 700 um
     - global routing
     - ``GRT-0232``, 3,774 nets across a box of 30 x 40 um east of the
       completion macro, after 9,923 hold buffers
   * - 17
     - no hold repair at the input ports in the flow
     - global routing
     - ``GRT-0232`` again: the repair of global routing buffered 20,994
       nets against switching neighbours (23,616 buffers)
   * - 17
     - those cures turned off before global routing
     - the final stage
     - 181 router violations, 32 of them shorts, so extraction kept no
       parasitics (``RCX-0577``)
   * - 18
     - the slice's abstract with real shapes within 1 um of its edges
     - global routing
     - ``DRT-0073``, 128 slice pins with no access point
   * - 19
     - the closed abstract again, a 1 um halo round the slices in the
       grid, M8 and M9 pairs 1.0 um apart
     - GDS, and the flow's final check
     - no router violation; setup -54.0 ps, hold buffers 19.6% of cell
       area, 35 overflowing tiles left by global routing
   * - 20
     - BIST status from registers, shift clocks' latency counted from
       ``clk``
     - GDS, and the flow's final check
     - no router violation; setup met, hold buffers 19.4% of cell area,
       13 overflowing tiles left by global routing

Routing
-------

Global routing first met the completion macro. Its pins face east into the
29 um of column beside it, where the completion port's registers and their
hold buffers also stand, and in run 16 the box from (130.5, 320.9) to
(160.0, 360.8) um needed 3,774 crossings against 3,017 tracks. Leaving the
input ports' hold to sign-off took the hold buffers out of that box, but the
repair after global routing then sharpened the edges of 15,556 nets that run
over the slices::

  [INFO RSZ-9972] Found 15556 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 23616 buffers in 20994 nets.

No limit of the specification asks for that repair, and with it off the
repair added 21 buffers and global routing ended with 7 gcell edges over,
all with free tracks.

Detailed routing of run 17 then left 181 violations that it could not move:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
     - Where
   * - short to VSS, M6
     - 32
     - slice pins on the west edge, under the M7 strap at x = 12.88 um
   * - end-of-line keep-out, M6
     - 19
     - the same pins
   * - metal spacing VDD to VSS, M8 and M9
     - 86
     - every pair of mesh straps, 0.4 um apart
   * - metal spacing to the slice, M4
     - 30
     - wires that end 0.061 um short of the slice's obstruction

The top's M6 straps of the payload strip ran to 0.1 um from the slice, to
meet an M7 strap that lay over the slice's edge, so a pin at the height of a
strap could be reached from nowhere. The slices' grid now has a 1 um halo,
which stops the M6 straps at 8.55 um and drops that M7 strap. Straps of M8
and M9 over 1 um wide need 1.0 um to their neighbours along runs of 1.8 um,
so the mesh pairs now stand 1.0 um apart. The abstract with real shapes
near the edges (run 18) wrote the wires that join the pins as obstructions
over the pins, so we went back to the closed abstract. With the grid fixed,
detailed routing of run 19 ended with no violation, and the M4 spacing
markers were gone too.

Clock tree and hold
-------------------

The tree is the weak part of this layout. Each slice's clock pin comes
about 245 ps after ``clk`` at the slow corner, so that the slice's own tree
from its timing view meets the top's registers, but those registers spread
from 349 to 695 ps::

  [INFO CTS-0901]  Latency 348.6 - 694.8 ps, skew 346.2 ps, largest slew at a register 92.5 ps, wire 25332 um

Hold between the slices' outputs and the top's late registers then took
18,474 buffers, 19.6% of the cell area, and the repair stopped at its
buffer limit. The input ports, which the flow leaves to sign-off, miss hold
by up to 155 ps. Run 20 built much the same tree (277.3 to 600.2 ps, skew
322.9 ps) and took 18,514 hold buffers, 19.4%.

Sign-off of run 19
------------------

The first whole run on run 19 was stopped in its DRC, after 125 of 224
windows, once its other checks had shown what to change. Those were:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change
   * - structure
     - 129 unread inputs not listed: ``cp_data[255:128]`` and ``cp_tag[1]``
     - listed with their reasons, ``pl_len`` taken off the list
   * - crossings
     - the BIST status bits busy and pass decoded from several registers
       ahead of the synchronizers on ``tck``, which can glitch
     - RTL: both bits from registers (``rxp_bist_control``)
   * - crossings
     - the four crossings not listed
     - listed, with the scan enable of the start synchronizer's second
       stage under ``gated_by``
   * - gatesim
     - every test failed from random starts: the bench counted the
       outputs' start values as host writes on the first reset edge
     - the bench's monitors take no transfer while ``rst_n`` is low
   * - slack
     - ``scan_in[52]`` to slice 3, -104.4 ps in shift: the shift clocks
       started at their gates with no latency, because the constraints
       stopped ``clk`` at the gate's output
     - ``clk`` stopped at the gate's loads; the same path then read
       +687.5 ps
   * - sdc
     - ``tdo`` counted from the ideal ``tck`` edge
     - ``tms``, ``tdi`` and ``tdo`` count from the mean arrival of ``tck``
   * - exceptions
     - two exceptions read as having no reason
     - none: the constraints had been edited while the run read them

Sign-off of run 20
------------------

The whole run on run 20 took about 85 minutes on 8 cores, most of it the DRC of
224 windows of the merged GDS::

  FAIL  crossings    7 of 8 items passed, 691 s
  FAIL  slack        54 of 63 items passed, 525 s
  FAIL  clocks       18 of 27 items passed, 2666 s
  PASS  drc          3 of 3 items passed, 5033 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL rxp_top (not signed off): 26 passed; failed: crossings, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The other 23 checks passed, among them routing, LVS, power, IR, gate-level
simulation, coverage, mutants, equivalence and the RTL check. The failing
lines:

- ``crossings``: in capture, the second stage of the BIST start
  synchronizer is a scan flop whose scan input comes from its chain
  neighbour. The configuration now lists that crossing in capture with its
  reason, and ``signoff run --only crossings`` on the same layout passes
  (PASS, 9 of 9 items).
- ``slack``: hold at the input ports in every mode::

    fail hold/func/SS: -0.11272 ns (at least 0), scan_in[74] to g_slice[2].u_pl_stage.out_data[9]$_DFF_P_/SI; 1464 of 23305 endpoints miss, by 109.8 ns in all
    fail hold/shift/SS: -0.13155 ns (at least 0), scan_in[74] to g_slice[2].u_pl_stage.out_data[9]$_DFF_P_/SI; 1471 of 23218 endpoints miss, by 137.4 ns in all

- ``clocks``: one port register 76.6 ps from the mean clock arrival, and
  26 clock pins of a fill port with 69.0 ps of slew at the typical corner::

    fail port_skew/func/SS/clk: 0.076564 ns (at most 0.05), g_slice[1].u_pl_stage.out_valid$_DFFE_PP_/CLK at 0.6139, mean 0.5374; 1 of 6449 port registers over
    fail slew/func/TT: 68.962 ps (at most 60), g_slice[1].u_fill_port.high_bits[123]$_DFF_P_/CLK; 26 of 10230 pins over

The slack and clocks items stand in ``signoff/pending``, with the own
checks that fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
   * - setup slack, worst mode and corner
     - +7.9 ps (func, SS)
   * - hold slack, worst mode and corner
     - -131.6 ps (shift, SS)
   * - power at the peak workload, slices at their own runs' 31.9 mW
     - 170.7 mW
   * - IR drop, functional peak, fed at the 126 bump points
     - 1.81% (12.7 mV)
   * - clock latency and skew (sign-off)
     - 537 ps, 112 ps
   * - lines, branches covered
     - 98.8%, 96.0%
   * - mutants caught, all and control
     - 93.3%, 85%
   * - placed cells of the top, utilization
     - 56,099, 66.7%
   * - DRC
     - no marker beyond a stock block's classes

The project's own checks on run 20:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - SCAN PASS, 96 chains, 34,938 flops, 588 shifts each
   * - scan chain rules
     - PASS, the top's 32 chains of 315 or 316 flops
   * - reset in four states
     - PASS, 7 control outputs known 259 cycles after reset
   * - SLVT share
     - PASS, 3.2% of the top's cells, 1.4% in all
   * - hold buffers
     - FAIL, 18,514 cells, 1,528.8 um2, 19.4% of cell area
   * - clock tree, slow corner
     - ``clk`` 226.9 to 628.7 ps, skew 401.9 ps over 10,137 registers
   * - flat timing
     - FAIL, func and capture -33.4 ps setup and -135.1 ps hold, shift
       -20.5 ps and -122.3 ps
   * - shift drop at the typical corner
     - PASS, 61.1 mW, 0.45% on VDD and 0.47% on VSS
   * - drop at 1.25 times the power, both levels
     - IR BUDGET PASS, 2.48% functional and 0.65% shift, on VSS
   * - each check on its bad input
     - ``make own-checks-cases`` on the results of run 19: 9 of 9 fail as
       they must

The SRAM macros' timing and power rest on typical-only views and are
estimates. Flat timing reads both netlists with their parasitics, and its
port budgets count from the mean over the slices' registers too, so its
figures differ from sign-off's, which reads the slice's timing views.

What follows
------------

- A clock tree for the top's own registers with a skew near the slice's
  (about 30 ps), built from the clock control's gates outwards, so that
  the port registers come near the mean arrival. That should remove most
  hold buffers, the input ports' hold misses and the port-skew and slew
  items of ``clocks`` together.
- The slice's utilization, 57.7% against 52%, which needs a larger slice
  and so a new plan of the top.
- The last violations, once few, by a scripted ECO stage on the routed
  database.

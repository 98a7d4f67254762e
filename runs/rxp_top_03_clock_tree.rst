First clock trees of the top
============================

Runs 7, 10, 13 and 14 took placements of the top on through the clock tree
and into global routing (``make top-grt``). None converged, and we stopped
each at the stage given in the table of runs. Run 14 is on the current RTL
(26,253 cells) and the slice with its denser M5 straps.

.. list-table::
   :header-rows: 1

   * - Run
     - From
     - Registers' latency at the slow corner (ps)
     - Hold buffers after the tree
     - Stopped at
   * - 7
     - run 8, slice tree of small and large buffers
     - 310 to 686
     - 9,946 for 4,600 endpoints
     - global routing's check: 20,962 hold buffers (19.3% of the cell area),
       overflow on 270 tiles, setup -319.4 ps, hold -24.2 ps
   * - 10
     - run 9
     - 365 to 748
     - 9,948 for 10,712 endpoints
     - global routing, congestion (``GRT-0232``)
   * - 13
     - run 12, slice tree of large buffers
     - 320 to 592
     - 9,946 (795 um2, 11.0%) for 3,285 endpoints
     - the tree's check: setup -328.4 ps, hold +5.9 ps, hold buffers over 10%
   * - 14
     - the current RTL, placed as run 12
     - 294 to 558
     - 9,934 for 3,285 endpoints
     - global routing, congestion on 48,115 tiles after the design repair

The slice's shallower tree (run 10 of the slice) took about 100 ps off the
top's tree, and four of its five SRAMs then came 41 to 63 ps ahead of the
registers' mean, but neither the hold buffers nor the setup failures moved.

The tree
--------

``clk`` enters in the middle of the east edge and passes the clock
control's gates within about 200 ps. The tree builder balanced each slice's
clock pin, with the slice's own tree from its timing view, against the top's
registers, so the top's registers come about 350 ps after the gates::

  [INFO CTS-0901]  Latency 319.9 - 591.5 ps, skew 271.6 ps, largest slew at a register 75.4 ps
  [WARNING CTS-0928] By the timer the registers of clk lie 178.4 ps apart, over all ways and edges, derates included.

In run 10 the ring-index and completion macros found no tap within 80 um of
a fitting arrival and came 73 to 232 ps ahead of the mean; the search has
since taken all taps of the top group's tree where none lies so near.

Hold
----

Most hold buffers go to the top's input ports. Their minimum delay is 0
against the register nearest the mean clock arrival, and the port registers
are clocked later than it by their gated branches and by the 5% derate on
about 500 ps of tree, for which the reference pin gets no common-path
credit. At the slow corner, in run 7::

  clock network delay to the reference register          636.6
  pl_data[773] (in)                              1.2      637.8
  input1041/Y (BUFx2)                           27.0      664.8
  g_slice[3].u_pl_stage.out_data[30]/D                    664.9
  clock network delay to that register                    737.9
  clock uncertainty, hold time                  18.4      756.3
  slack (VIOLATED)                                        -91.4

Of the 9,934 hold buffers of run 14's tree step, 5,689 went to the payload
stages' 1,128 input bits, 880 to the completion stage's inputs, 910
to the slices' pins and 696 to the host-write entries. The payload bits
cannot be held by moving their registers: to be safe against the port, a
payload register must be clocked before the port's reference, and to be
safe against the slice, which takes the word on its own registers behind
its pin, after it, and at the slow corner the two bounds miss each other by
about 70 ps. In run 14 the design repair of global routing then drove the
middle of the east column, where the completion stage's inputs and their
buffers stand, to 109% of what detailed routing can fill::

  [INFO GRT-9011] Tightest area (136.8, 339.7) (139.1, 342.0) um: 109% of what detailed routing can fill
  Total          7960062       1637771           20.57%            23 / 37 / 48115

Setup
-----

The worst setup paths end at the enables of the clock control's gates,
which are clocked near the root of the tree while their enables come from
``scan_en`` through the cycle of its change, the RTL cause of *Top
placement within the period*. In run 13::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_clock_control.u_gate_slice3.u_gate
            (rising clock gating-check end-point clocked by clk)
  slack (VIOLATED)                                        -328.4

In run 7 the test enables of the same gates, fed by the reset synchronizer
at the leaves of the tree through one weakly driven net, failed by up to
866 ps before repair.

What the top needs
------------------

- RTL: register the detection of a ``scan_en`` change before it reaches the
  gate enables.
- Clock: a shorter tree for the top's own registers, such as a trunk on M7
  along the column with the gates' outputs as its taps, so that the derate
  and the skew against the reference register shrink with it.
- Port budgets: a minimum input delay of 0 against a 500 ps tree costs about
  five hold buffers on every input bit. The board's real minimum delay (a
  register and its wire) would cover most of it, and is a question for the
  specification.

Not checked yet
---------------

Detailed routing, the final stage, the M8 and M9 mesh against the bumps and
IR drop of the top have not been run. The bump feed points for sign-off are
written by ``scripts/bump_sources.py`` from the top's DEF.

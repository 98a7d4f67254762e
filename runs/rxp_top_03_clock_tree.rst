First clock tree of the top
===========================

Run 7 took the top of run 6, on the final abstract of the current slice,
through the clock tree and global routing (``make top-grt``). It did not
converge, and we stopped it at the check of global routing::

  hold buffers 20962, 1858.1 um2, 19.3% of cell area
  global route overflow 270
  FAULT: hold buffers take 19.3% of the cell area, over 10%
  FAULT: global route overflows on 270 tiles
  FAULT: setup slack -319.41 ps
  FAULT: hold slack -24.23 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Cells (area, um2)
   * - detailed placement, ideal clocks
     - -1.6
     - -1.6
     - +1.1
     - none
     - 26,456 after synthesis
   * - clock tree, after repair
     - -354.4
     - -2,407
     - -100.0
     - 9,946 for 4,600 endpoints
     -
   * - global routing, after repair
     - -319.4
     - -29,524
     - -24.2
     - 20,962 (1,858, 19.3%)
     - 75,335 (9,631)

The overflow is on M2, M4 and M6, worst at the east mouth of the channel
between slices 1 and 2 (91.2 to 93.5 um, 340.9 to 343.1 um), where the
fills, reports and scan wires of slice 1 meet the column.

The tree
--------

``clk`` enters in the middle of the east edge and passes the clock
control's gates within about 200 ps. The tree builder balanced each slice's
clock pin, with the 290 ps of the slice's own tree in its timing view,
against the top's registers, so the top's registers come at about 610 ps at
the slow corner and the slices' pins at 310 to 370 ps::

  [INFO CTS-0901]  Latency 310.2 - 686.0 ps, skew 375.8 ps, largest slew at a register 87.1 ps
  [WARNING CTS-0928] By the timer the registers of clk lie 219.8 ps apart, over all ways and edges, derates included.

The ring-index macros' taps came 52 to 96 ps ahead of the registers' mean,
except slice 3's, which found no early enough tap within 80 um and came
74 ps after it.

Hold
----

Most hold buffers went to the top's input ports. Their minimum delay is 0
against the register nearest the mean clock arrival, and the port registers
are clocked later than it by their gated branches and by the 5% derate on
600 ps of tree, for which the reference pin gets no common-path credit. At
the slow corner, in a first try of the same step::

  clock network delay to the reference register          636.6
  pl_data[773] (in)                              1.2      637.8
  input1041/Y (BUFx2)                           27.0      664.8
  g_slice[3].u_pl_stage.out_data[30]/D                    664.9
  clock network delay to that register                    737.9
  clock uncertainty, hold time                  18.4      756.3
  slack (VIOLATED)                                        -91.4

Of the 9,946 hold buffers of the clock-tree step, 3,505 went to the payload
stages' 1,128 input bits (up to 14 for one bit), 306 to the completion
stage's inputs and 450 to the pins of ``u_slice3``. Global routing's repair
then doubled the count. The payload bits cannot be held by moving their
registers: to be safe against the port, a payload register must be clocked
before the port's reference, and to be safe against the slice, which takes
the word on its own registers about 300 ps behind its pin, after it, and at
the slow corner the two bounds miss each other by about 70 ps.

Setup
-----

The worst setup paths end at the enables of the clock control's gates,
which are clocked at the root of the tree while their enables come from
``scan_en`` through the cycle of its change (the RTL cause of the previous
record), and at the test enables of the same gates, fed by the reset
synchronizer at the leaves of the tree through one weakly driven net.

What the top needs
------------------

- RTL: register the detection of a ``scan_en`` change before it reaches the
  gate enables.
- Clock: a shorter tree for the top's own registers, such as a trunk on M7
  along the column with the gates' outputs as its taps, so that the derate
  and the skew against the reference register come to a third of today's.
- Port budgets: a minimum input delay of 0 against a 600 ps tree costs about
  100 ps of hold padding on every input bit. The board's real minimum delay
  (a register and its wire) would cover most of it, and is a question for the
  specification.
- The completion and ring-index macros then need their taps searched over
  the whole tree of the top group, not within 80 um.

Not checked yet
---------------

Detailed routing, the final stage, the M8 and M9 mesh against the bumps and
IR drop of the top have not been run. The bump feed points for sign-off are
written by ``scripts/bump_sources.py`` from the top's DEF.

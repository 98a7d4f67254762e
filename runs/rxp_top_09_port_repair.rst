Port repair in sign-off's modes
===============================

Top run 42 passed sign-off, but the own check ``flat-timing`` missed on
four port paths (``make flat-timing``, sign-off's SS and FF extraction of
slice run 16 and top run 42)::

  flat timing: func at slow: worst setup slack -1.7 ps, worst hold slack 13.5 ps, 4 instances of rxp_slice
  flat timing: shift at slow: worst setup slack -1.4 ps, worst hold slack 13.5 ps, 4 instances of rxp_slice
  flat timing: shift at fast: worst setup slack 211.5 ps, worst hold slack -1.9 ps, 4 instances of rxp_slice

The setup misses end at ``pl_ready[0]``, which ``u_slice0`` drives through
the top's payload register (``in_ready = accept_enable & (!out_valid |
out_ready)``). The hold misses end at ``scan_out[66]`` to ``scan_out[73]``,
driven by the last flops of a top chain in ``g_slice[1].u_pl_stage``.

The slices' netlists turned out not to be the cause. The top alone, with
each slice as its timing view, timed by the router's timer on the same
extraction and in the same modes, read the same hold miss and a worse setup
miss::

  probe: func at slow:  -7.4 pl_ready[0]
  probe: shift at fast: -1.9 scan_out[68], -1.6 scan_out[70], -1.5 scan_out[73]

Sign-off passes the same paths on the same extraction. For
``scan_out[68]`` in shift mode at FF its report counts the output budget
from ``u_clock_control.hold_count[1]`` clocked at 394.0 ps after the edge,
with no common-path credit, and gives +40.5 ps. The router's timer counts
from the same register at 446.5 ps, less 10.2 ps of common-path credit,
and gives -1.9 ps. The launch side is equal to 0.1 ps in both. The ratio
(1.13) is that of the late to the early derate, so the two timers derate
the reference register's clock path in opposite directions. The flat
check keeps the stricter reading.

The flow's constraints could not see either miss. They time every mode at
once and count the output budgets from the registers' mean arrival, while
sign-off's shift mode counts them from a clock-control register. The flow's
extraction also clocks the tree a few per cent faster than sign-off's, so
that it read ``scan_out[68]`` at +10.6 ps of hold in shift mode at FF and
``pl_ready[0]`` at -14.7 ps of setup in func mode at SS.

Fix
---

A new stage repairs the routed and filled top in sign-off's own modes,
one mode and corner a session, before the final reports and the GDS
(``flow/port_eco.tcl``, ``PORT_ECO_rxp_top`` in the ``Makefile``):

- shift mode at FF: the output ports' hold budget is made 15 ps stricter,
  which covers the 12.5 ps by which the flow's extraction read the scan
  outputs better, and only the ends that then miss are repaired;
- func and shift mode at SS: a gate on a path from a slice's pin to a port
  that misses 5 ps of setup slack, and that stands more than 10 um off the
  straight line between the two, is moved onto the line; then setup is
  repaired to 5 ps.

The OR-AND gate of ``pl_ready[0]`` stood 39 um off its line, beside the
payload register that gives its other inputs. Every other cell keeps its
place, and the router reroutes the nets
of the moved and resized cells::

  [INFO FLW-0980] port repair shift_fast_hold, before: worst hold slack -4.4 ps, 9 ends within 0 ps
  [INFO FLW-0980] port repair shift_fast_hold, after: worst hold slack 0.4 ps, 0 ends within 0 ps
  [INFO FLW-0982] port repair: remap15377 moved 39.0 um onto the line to pl_ready[0]
  [INFO FLW-0980] port repair func_slow_setup, after: worst setup slack -3.7 ps, 3 ends within 5 ps
  [INFO FLW-0982] port repair: rebuffer5086 moved 41.2 um onto the line to scan_out[38]
  [INFO FLW-0980] port repair shift_slow_setup, after: worst setup slack -10.3 ps, 4 ends within 5 ps

The figures after each session are the flow's own, on its extraction. No
cell was added: the hold repair resized ten cells on the scan output paths,
the setup sessions a few more, and detailed routing ended with no violation
after each session.

Top run 43 applied the stage to the routed database of top run 42. Sign-off's
extraction of its layout (``signoff run signoff/rxp_top.toml --only
parasitics``) and the flat check then gave:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Top run 42
     - Top run 43
   * - func and capture, SS, setup
     - -1.7 ps (``pl_ready[0]``)
     - +7.8 ps (``pl_ready[1]``)
   * - shift, SS, setup
     - -1.4 ps (``pl_ready[0]``)
     - +9.9 ps (``pl_ready[2]``)
   * - shift, FF, hold
     - -1.9 ps (``scan_out[68]``)
     - +2.8 ps (``scan_out[69]``)
   * - func and capture, FF, hold
     - +3.3 ps
     - +3.3 ps

Top run 44 is the same layout built from a clean checkout; its final DEF
has the hash of run 43's.

Tried and changed
-----------------

- A hold margin of 12 ps on every end, in place of the stricter port
  budget, found 466 ends within it, mostly inside the top, and padded them
  all.
- Moving every gate of a failing port path onto its line, with no bound on
  the detour, made ``pl_ready[1]`` worse (-3.7 to -6.4 ps in the flow),
  because its gates stood near the line already and their other inputs
  grew longer.
- Setup repair alone (sizing and buffering, no move) left ``pl_ready[0]``
  at -14.7 ps in the flow.

Own check
---------

The flat check had read only the top's SRAM views, so the slices' 20 SRAMs
were empty boxes and every path through them went untimed (1,280 undriven
nets, 644 drivers partly annotated). It now reads the slices' SRAM views
with their 10% derate and fails on any leaf without a timing model
(``case-flat-timing`` leaves the views out and sees it fail). On top run 42
the figures above did not change.

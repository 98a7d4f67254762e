The top's build ends clean
==========================

On a clean checkout of release 1.0, ``make slice-abstract slice-final
top-final`` wrote the top's GDS and then stopped in the final stage's own
check (``flow/check_clocked.tcl``) with two faults::

  FAULT: global route overflows on 197 tiles
  FAULT: setup slack -4.52 ps

Top run 45 is that build, repeated on this machine. Top run 46 is the same
build with the two changes below.

Congestion figure
-----------------

The check took the last congestion table of ``5_1_grt.log``. That table is
the global route's own final report, written before any repair, so neither
the routed repair nor the port repair ever changed it. Its 197 counts gcell
edges over the capacity that the layer adjustments leave, and the router
says of them::

  [INFO GRT-9010] 195 gcell edges exceed the adjusted capacity by 197 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (160.7, 364.8) (163.0, 367.1) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.

The incremental global routes of the routed repair (7,042 nets with an
overflow of 130, then 6,580 with 77) are the first passes of those routes.
Each was routed again with its neighbours down to 6 and 4 edges over the
adjusted capacity, again all with free tracks, before detailed routing. On a
detailed-routed layout the figure measures nothing that is left.

The check now judges global routing's overflow only at its own stage, so
``make top-grt`` still fails on the 197 edges. From detailed routing on it
judges the routes that the layout has. Every signal net with two or more
pins must carry wires, and the router's reports must hold no violation:
``5_route_drc.rpt`` and, at the final stage, the report of each port repair
session. ``make check-final-cases`` removes the wires of one net of the
routed slice and sees the check fail::

  unrouted nets 1
  FAULT: net _00001_ has no detailed route

Setup on the flow's constraints
-------------------------------

The check times the flow's own constraints at both corners, on the final
extraction. Those ask 28 ps more of every input's setup budget than sign-off
does, and count every budget from the registers' mean arrival. The port
repair had timed only sign-off's modes, so five ends were left short of the
flow's reading:

.. list-table::
   :header-rows: 1

   * - End
     - Flow, top run 45
     - Sign-off, top run 45
   * - ``g_slice[1].u_pl_stage.out_data[6]`` (from ``scan_in[64]``)
     - -4.5 ps
     - +22.6 ps
   * - ``g_slice[1].u_pl_stage.out_data[9]`` (from ``scan_in[65]``)
     - -4.3 ps
     - +22.6 ps
   * - ``pl_ready[1]``
     - -3.1 ps
     - not among the worst
   * - ``u_request_fifo.g_entry[0].u_entry_gate`` (from ``dr_ready``)
     - -2.6 ps
     - +23.6 ps
   * - ``g_slice[2].u_pl_stage.out_data[9]`` (from ``scan_in[72]``)
     - -2.5 ps
     - +25.0 ps

The port repair now ends with a session on the flow's constraints at the slow
corner, with a margin of 2 ps (``flow:slow:setup:2:0`` in
``PORT_ECO_rxp_top``). It resized five cells, added none and rerouted 13
nets with no router violation::

  [INFO FLW-0980] port repair flow_slow_setup, before: worst setup slack -3.7 ps, 5 ends within 2 ps
  [INFO FLW-0981] port repair flow_slow_setup: 0 cells added, wires of 13 nets taken up
  [INFO FLW-0980] port repair flow_slow_setup, after: worst setup slack 3.6 ps, 0 ends within 2 ps

The steps of the port repair are now a stamp of their own, so that a change
of ``PORT_ECO_rxp_top`` reruns the stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Reading
     - Top run 45
     - Top run 46
   * - Final check, setup (flow)
     - -4.52 ps
     - +4.16 ps
   * - Final check, hold (flow)
     - +4.19 ps
     - +4.19 ps
   * - Final check
     - 2 faults
     - clean
   * - Sign-off setup, func SS (``--only slack``)
     - +22.6 ps
     - +32.0 ps
   * - Sign-off hold, func FF
     - +2.0 ps
     - +2.0 ps
   * - Sign-off hold, shift FF
     - +4.8 ps
     - +4.8 ps
   * - Flat timing, func SS setup (own check)
     - +7.8 ps (top run 44)
     - +12.8 ps
   * - Flat timing, shift FF hold (own check)
     - +2.8 ps (top run 44)
     - +2.4 ps

Top run 46 was read with ``signoff run signoff/rxp_top.toml --only
slack,electrical,clocks`` and the own check ``flat-timing`` on that run's
extraction. Its whole sign-off is the release run of release 1.0.1.

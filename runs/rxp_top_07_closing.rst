Closing the top: scan ports, slews, shift-mode hold and hold buffers
======================================================================

Top run 31 failed sign-off on three classes (``runs/rxp_top_06_signoff.rst``):

- setup in func and capture at SS, -40.7 ps, on three ``scan_in`` ports into
  a slice's scan pins, whose port buffer had become a delay cell
  (``HB1xp67``) driving the long wire to the slice;
- slew at SS and TT, five pins up to 340 ps against 320: that scan wire and
  the input of ``sram_clock_buffer_3``, whose tap lay 345 um away;
- hold in shift mode at FF, -5.8 ps on ten input ports.

The runs below were built from a clean build folder with ``make
slice-final slice-abstract top-final`` on 8 threads (the top in 10 to 15
minutes) and judged with ``signoff run signoff/rxp_top.toml --only
slack,electrical``. Each row's figures are the flow's final report (hold
buffers as a share of the top's cell area, worst slacks with the flow's own
constraints) unless it names sign-off.

Diagnosis
---------

- **The scan ports.** In the flow's session both corners are loaded, and
  the port budgets count from the register nearest the mean at both at once.
  At the slow corner that register stood 682 ps behind ``clk`` where
  sign-off's, with one corner loaded and its own extraction, stood 698 ps.
  With the port buffer's and the wire's delays read a little faster too,
  ``scan_in[5]`` into ``u_slice0`` had +5.1 ps in the flow and -22.8 ps at
  sign-off (run 37). The flow's repair had met hold, then sized the port
  buffer down to a delay cell for area, since setup looked met. With a
  ``BUFx4`` in its place the path read +100.8 ps setup and +29.7 ps hold in
  the flow: the delay cell was never needed for hold.
- **Shift-mode hold.** In shift mode ``clk`` runs on only in the clock
  control, so that mode counts every input's budget from one of the clock
  control's registers, 17 ps ahead of the registers' mean at the fast corner.
  The flow's constraints counted from the mean.
- **The SRAM tap.** The tap search ranked taps by arrival and only lightly
  by distance, and took a net 345 um away.
- **The slice's views.** ``signoff help closing`` (corrected after version
  1.2) says a block's views are to be written one corner a session, and from
  an SDC without ``set_driving_cell``: the timing model counts a driver into
  every arc of its pin. The slice's views were already written one corner a
  session, and without a driver on ``clk``, but its data inputs kept theirs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup / hold (ps)
     - Finding
   * - 33
     - slice run 16 (its drop fixed, views without input drivers); SRAM
       taps within 150 um; the SRAMs' buffers on supply straps; routed
       repair keeps slew and load 10% inside their limits; the flow's
       inputs held from a clock-control register
     - 11,269 (11.1%)
     - +1.8 / +2.6
     - four of the five SRAMs clocked 17 to 83 ps earlier than planned,
       since every tap within reach was early
   * - 34
     - a chain of buffers in front of an early SRAM's buffer
       (``flow/clock_chain.tcl``, shared with the slices' pins)
     - 11,767 (11.5%)
     - -4.7 / +8.7
     - SRAMs within 20 ps of plan. Delay cells behind the slices'
       ``hw_data`` went from 1,346 (run 31) to 4,378: the new slice's
       host-write outputs come 12 ps sooner at the fast corner
   * - 35
     - slice run 17: the slice holds its host-write outputs 70 ps
       (``set_output_delay -min -70``)
     - 10,023 (10.1%)
     - -4.4 / -2.4
     - the new views moved the top's synthesis and placement; the tree
       came out with the payload stages of slices 1 and 2 clocked 75 to
       90 ps late, and 4,375 delay cells went in on the routed layout
   * - 36
     - late clock gates moved to earlier nets of their tree (29 of 35)
     - 9,823 (10.6%)
     - -1.9 / -21.1
     - the moves met their aim in the estimate, not in the routed wires,
       and 379 tiles overflowed at global routing; taken back, with the
       slice's 70 ps
   * - 37
     - run 34 with the slices clocked 32 ps after the top's registers, not
       20 (``BLOCK_CLOCK_LATE``)
     - 9,856 (9.9%)
     - -16.7 / +4.0; sign-off -22.8 / +2.1
     - the same placement as run 34. Sign-off: hold met in every mode; one
       scan port -22.8 ps; ten delay cells over the slew limit, up to
       395 ps, driving long wires
   * - 38
     - the flow asks 28 ps more of every input's setup budget once the tree
       stands; the routed repair mends slew once more after its delay cells
     - 10,305 (10.4%)
     - -17.6 / +3.6; sign-off +22.0 / -1.0
     - setup met at sign-off. Seven endpoints 0.5 to 1.0 ps short of hold
       (four ``hw_data`` bits, three scan links); two pins at 361 ps on a
       wire of 16 fF between two delay cells that the legaliser had set
       apart
   * - 39
     - hold margin of the routed repair 5 ps, not 3; a second round of the
       routed repair
     - 12,122 (11.8%)
     - -16.9 / +6.1
     - the second round put 1,351 more delay cells on endpoints that met its
       margin; the 5 ps margin took 4,859 cells against 4,393; taken back
   * - 40
     - slices clocked 40 ps after the top's registers; hold margin 4 ps; a
       second round of the routed repair for slew and load only
     - 10,686 (10.7%)
     - -14.8 / +4.9; sign-off +12.0 / -0.25
     - every slew met at sign-off. One scan link between two request
       queues 0.25 ps short of hold. The routed repair put 4,672 delay
       cells on the layout for 182 ends that missed: it pads every end
       inside its margin
   * - 41
     - the routed repair gives delay only to the ends that miss its margin
       (``-hold_missed_only``), margin 5 ps
     - 6,216 (7.1%)
     - -14.7 / +2.2; sign-off +22.5 / -0.08
     - 202 delay cells on the routed layout, not 4,672. The same scan link
       0.08 ps short: sign-off's extraction reads it 4 ps worse
   * - 42
     - hold margin of the routed repair 8 ps
     - 6,358 (7.2%)
     - -14.1 / +4.2; sign-off +22.6 / +2.0
     - setup, hold and slew met at sign-off in every mode and corner

The flow's own setup figure stays near -14 ps from run 37 on. It is the
path from a slice's ``pl_ready`` to the top's port, whose budget the flow
counts from its two-corner choice of register and reads with its own
extraction; sign-off gives it +71.7 ps in func and +47.7 ps in shift
(run 42).

Results
-------

Top run 42 is the closing layout, built on slice run 16. ``signoff run
signoff/rxp_top.toml --only slack,electrical``::

  FAIL  electrical   19 of 20 items passed, 249 s
          fail pending/slew/*: nothing fails under the pending row rxp_top:electrical:slew/*: remove the row
  FAIL  slack        63 of 66 items passed, 250 s
          fail pending/setup/func/SS: nothing fails under the pending row rxp_top:slack:setup/func/SS: remove the row
          fail pending/setup/capture/SS: nothing fails under the pending row rxp_top:slack:setup/capture/SS: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row rxp_top:slack:hold/shift/FF: remove the row
  figures: period_ns=1 setup_slack_ns=0.02255 hold_slack_ns=0.00203

The pending rows ``rxp_top:slack:setup/func/SS``,
``rxp_top:slack:setup/capture/SS``, ``rxp_top:slack:hold/shift/FF`` and
``rxp_top:electrical:slew/*`` then left ``signoff/pending``. The whole
sign-off runs of both levels on this layout are in
``runs/rxp_top_08_signoff.rst``.

Flat timing
-----------

``make flat-timing`` on runs 16 and 42, one corner a session. On the flow's
extraction, with the port budgets counted from the mean of every register of
the flat design, it failed hold by 3.6 ps on ``scan_out[68]`` to ``[73]``
(func and capture, FF) and setup by 22.8 ps on ``pl_ready[0]`` (shift, SS),
ports that the top's sign-off passes (``pl_ready[0]`` in shift: +47.7 ps).
Two causes stood out:

- the flat design puts the slices' registers, clocked 40 ps after the
  top's, among ``clk``'s registers, so the budgets started later than the
  top's sign-off starts them;
- the flow's extraction clocked the top's registers sooner than sign-off's:
  the budgets of ``pl_ready`` counted from a register at 592 ps at the slow
  corner, where the top's sign-off counts from one at about 690 ps.

The check now counts the budgets from the top's own registers (the top's
SDC does so where the check names the slice instances) and reads sign-off's
SS and FF extraction of both levels. In the clean checkout of ``cf0b69d``,
after both levels' sign-off runs::

  flat timing: func at slow: worst setup slack -1.7 ps, worst hold slack 13.5 ps
  flat timing: func at fast: worst setup slack 212.1 ps, worst hold slack 3.3 ps
  flat timing: shift at slow: worst setup slack -1.4 ps, worst hold slack 13.5 ps
  flat timing: shift at fast: worst setup slack 211.5 ps, worst hold slack -1.9 ps

(capture as func). The setup misses are ``u_slice0`` to ``pl_ready[0]`` and
the hold misses ``scan_out[68]`` to ``[73]``, from the top's last flops of
their chains; every failing path among the five worst of each mode and
corner ends at a port. The top's sign-off times each slice by its Liberty
views, which are written from the flow's extraction of the slice, while the
flat check reads sign-off's extraction inside the slice too. We have not
measured how much of the difference each part holds. The miss stays in
``signoff/pending`` as ``flat_timing``.

The top's clock tree
====================

Top run 20 left hold at every input port, port-register skew, clock slew
and 19.4% of hold buffers open. Runs 21 to 27 went after the tree that
causes them, each judged at the clock-tree stage and, from run 26, at global
routing. Run 21 used the 160 x 700 um top of run 20; runs 22 to 27 used the
new outlines and the RTL with the held configurations.

Reading the tree
----------------

``make top-clock-map MAP_STAGE=6_final`` on run 20 gave each sink's arrival
at the slow corner, by row and by the gate that drives it::

  clock map: register row 0 column    1673 sinks  555.9 to  587.5 ps, mean 576.7
  clock map: register row 2 column    2400 sinks  535.8 to  604.8 ps, mean 578.9
  clock map: register row 3 west       283 sinks  532.0 to  552.8 ps, mean 551.3
  clock map: slice row 0 stack           1 sinks  292.0 ps
  clock map: slice row 1 stack           1 sinks  323.8 ps
  clock map: slice row 2 stack           1 sinks  264.0 ps

- The top's registers were not spread from 277 to 600 ps, as the tree
  builder's own line said: that range counts the clock gates as sinks. The
  registers lay from 532 to 629 ps, and the 86 gates' groups had means from
  551 to 600 ps.
- The slices' registers, at their pin plus 249 ps of their own tree, came 30
  to 70 ps before the top's. The 10,492 hold buffers on slice outputs came
  from that skew and the derates.
- Every input port's hold (-112.7 ps in func) is mostly the 5% derates on a
  latency of about 550 ps on both sides of a path that shares none of it,
  with its port register 67 ps after the mean.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup (ps)
     - Finding
   * - 21
     - slice pins hung at the top's mean less the slice's insertion delay;
       delay cells for hold; input-port hold repaired by the flow
     - 4,663 (4.3%) after the tree
     - -24.6
     - hold buffers down from 9,923 at the same stage of run 16
   * - 22
     - a trunk of matched branches from the top gate to each slice row
       (16 buffers 60 um apart), local trees built per row
     - not repaired
     - not timed
     - stopped: 47 ps for each 60 um stage, row buffers at 366 to 453 ps,
       registers' mean 848 ps against 608 ps from the stock tree
   * - 23
     - stock tree and run 21's balancing on the new outline
     - 9,499
     - -61.6
     - ``u_slice1``'s pin 76 ps late, which a delay chain cannot mend
   * - 24
     - late slice pins move to an earlier net; late gates and registers
       moved to earlier nets of their tree
     - 9,396 (10.3%)
     - -32.9
     - slices within 7 ps of their aim before repair
   * - 25
     - port registers aimed 25 ps early (inputs) and late (outputs)
     - 9,997 (11.9%)
     - -101.7
     - the slice's ``pl_ready`` went out later; taken back
   * - 26
     - hold repaired to 5 ps instead of 10
     - 8,229 at the tree, 17,851 after global routing
     - -27.5
     - the moved registers left 70 ps of skew between scan-chain
       neighbours once the clock wires were routed; moves taken back
   * - 27
     - no moves of gates or registers
     - 7,540 at the tree, 13,627 after global routing
     - -37.9
     - at a 5 ps margin the repair of global routing put 6,041 cells on
       208 failing endpoints and on thousands that met
   * - 28
     - slice ``pl_ready`` given 450 ps outside; setup and hold repaired
       once more on the extracted routed layout; hold repaired to no
       margin before routing
     - 7,626 at the tree, 13,627 after global routing
     - -58.9 at global routing
     - the repair of global routing put 6,001 cells on 171 failing
       endpoints, over 2,600 of them after the last one was met; stopped
   * - 29
     - no repair at global routing; the slices' descriptor-request queues
       placed by the ``dr_*`` pins
     - 12,296 (12.3%) routed: 5,109 at the tree, 7,187 on the routed
       layout for 392 failing endpoints
     - +7.7 flow, routed
     - ``dr_ready`` met; the delay cells went to host-write bits from the
       slices (1,992), the scan links between the two entries of the
       host-write stages (2,206) and the payload inputs (1,127)
   * - 30
     - scan chains keep each gate's flops together within a band; slices
       clocked 20 ps after the top's registers
     - 8,864 (9.7%): 6,769 at the tree, 2,095 on the routed layout
     - -1.2 flow, routed (payload of ``cp_data`` into ``u_cp_stage``)
     - host-write bits 1,515 cells (from 1,992), scan links in the
       host-write stages 585 (from 2,206)
   * - 31
     - the routed repair keeps 5 ps of setup
     - 8,865 (9.7%)
     - +5.1 after the routed repair, -16.5 in the final report on one
       ``scan_in`` port into ``u_slice2``, which the flow's constraints time
       at 1 GHz with the scan enable free
     - the layout that the sign-off run judges; its final database drops
       the placement regions, whose groups had taken 162 of the routed
       repair's hold buffers outside their boxes
   * - 32
     - the routed repair also buffers long clock nets and keeps 10% of the
       slew limit
     - 13,928
     - +4.7, hold -2.5, routed
     - the new clock buffers moved the balanced tree: 690 failing hold
       endpoints took 7,159 delay cells; taken back

Latency
-------

The routed top of run 30, by ``make top-clock-map MAP_STAGE=6_final``, at
the slow corner with extracted wires::

  clock map: register row 0 column    1573 sinks  663.6 to 728.2 ps, mean 690.6
  clock map: register row 1 column    2374 sinks  708.5 to 751.3 ps, mean 725.3
  clock map: register row 3 west       283 sinks  692.9 to 710.2 ps, mean 709.0
  clock map: slice row 0 stack           1 sinks  495.2 ps
  clock map: slice row 3 stack           1 sinks  490.7 ps

The top's 10,116 registers have a mean of 716 ps, 71 of them more than
50 ps from it, and the largest clock slew at a register is 49.8 ps at the
slow corner. The slices' pins are at 491 to 505 ps, so their registers, 261
ps further, come 36 to 50 ps after the top's mean, about 20 ps more than
aimed for at the tree stage: the routed clock wires are slower than the
tree builder's estimate, more so on the slices' longer branches.

The trunk of run 22 shows why the latency stays this long: a chain of the
largest buffers 60 um apart takes 47 ps a stage, so the 340 um from the
clock control to the clock pin of ``u_slice3`` costs about 270 ps before
the slice's own 261 ps. A shorter tree needs the slices' clock pins nearer
the middle of the stack or a faster trunk, which we have not tried.

What failed or went unchecked
-----------------------------

- The trunk of run 22 was stopped at the tree stage, and its script is not
  kept.
- The moves of gates and registers (runs 24 to 26) met the aim in the
  tree builder's estimate but not in the routed wires, and are taken out.
- The hold repair of this router puts a delay cell on every endpoint
  inside its margin and goes on after the last failing one is met; we did
  not find a setting that stops it, so the margin before routing is 0.

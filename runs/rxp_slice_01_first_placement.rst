First placement of the slice
============================

This run took the slice's RTL through synthesis, the floorplan, scan
insertion, global and detailed placement (``make slice-gp slice-place
slice-equiv``). It decided the outline and showed where the RTL's longest
paths lie. The RTL changed twice while we worked, so the same flow ran three
times (runs 1 to 3 of the table).

Outline
-------

The first synthesis gave 25,971 cells, of which 5,882 registers, and
3,456 um2 of cell area. With the macros' 3,090 um2 that is 51.9% of the
12,602 um2 core of the planned 81 x 162 um outline, so we keep it. Scan flops
are 25% larger than the plain ones (0.3645 against 0.2916 um2), and with the
port buffers, repair and 1,953 tap cells the placed slice fills 57.7 to 58.4%
of the core. That leaves the clock tree and hold repair some room under the
60% at which the floorplan check stops, but not much. A taller slice would
not fit four times into the 700 um top, so any growth has to go into width.

The picture (``rxp_slice_placed.png``) shows the south half full, the central
channel filled up to the register file, and the port cells along the south
stretches of the west and east edges.

Scan
----

The chains grew from 367 to 385 flops as the RTL grew to 6,152 registers.
Sixteen chains of at most 400 hold 6,400 flops, so the slice has room for
248 more registers before its scan group needs another arrangement.

Timing
------

All three runs meet setup and hold at placement, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Registers
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - SLVT share
   * - 1
     - 5,882
     - +60.7
     - 0
     - +7.8
     - 12.4%
   * - 2
     - 6,150
     - +41.0
     - 0
     - +10.8
     -
   * - 3
     - 6,152
     - +37.3
     - 0
     - +9.3
     - 10.5%

The margin is thin for what comes next: the clock tree adds skew, and the
macros' clock pins are to run 50 ps early, which takes 50 ps from every path
that ends at a macro input. The longest paths of run 3, by unit:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause in the RTL
   * - ``qr_ready`` to ``u_report.count[*]``
     - +37.3
     - the report handshake clears the reported queue's count in the same
       cycle, so the input fans out to all 512 per-queue counts (1,536
       registers) through 15 levels
   * - ``u_take_queue.consume_pointer`` to ``u_split.next_addr[63]``
     - +75.4
     - the descriptor select feeds the 64-bit next-address sum, whose carry
       is built as a chain of 18 AND gates
   * - ``u_rotator.d_valid`` to ``u_rotator.d_line[*]``
     - +87.6
     - ``d_line`` takes ``a_line`` or ``a_line + 1`` by ``d_valid``;
       synthesis folds the select into the carry-in, so the select ripples
       through the 58-bit increment (run 1: a chain of 24 OR gates)
   * - ``u_report.candidate`` to ``u_report.candidate``
     - +87.1
     - the pending-report search over 512 queues
   * - ``u_cache_state.op3_queue`` to the state macro's ``wdata_in``
     - +106.4 (run 2)
     - bypass compare, field update and masked write in one stage (S3)
   * - ``u_take_queue`` and ``u_ingress`` to ``fl_ready``
     - +118.7
     - ``fl_ready`` is combinational from ingress and take-queue state and
       leaves through the 450 ps north budget

The first path of run 3, at the slow corner::

  Startpoint: qr_ready (input port clocked by clk)
  Endpoint: u_report.count[127][1]$_SDFF_PP0_
                        450.0  450.0 ^ input external delay
       1    4.6   40.1   16.4  466.4 ^ qr_ready (in)
       1    2.5   14.8   25.4  491.8 ^ input400/Y (BUFx3_ASAP7_75t_SL)
       1   12.4   61.9   52.8  549.9 v _28208_/Y (AO221x2_ASAP7_75t_SL)
       7    8.1   26.4   29.2  666.8 v rebuffer2206/Y (BUFx3_ASAP7_75t_SL)
       1    0.6   17.7   35.5  702.3 v _33898_/Y (OR4x1_ASAP7_75t_SL)
       3    2.1   22.8   30.8  810.2 v _33904_/Y (AO21x1_ASAP7_75t_SL)
       1    0.7   19.8   46.5  880.9 v _33911_/Y (OA33x2_ASAP7_75t_L)
                  13.3    0.0  892.3 ^ u_report.count[127][1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                        -40.3  929.7   library setup time
                               37.3   slack (MET)

and the increment in the rotator, run 1::

  Startpoint: u_rotator.d_valid$_SDFF_PP0_
  Endpoint: u_rotator.d_line[56]$_SDFFE_PP0P_
    91.2   91.2 ^ u_rotator.d_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    12.2  103.4 v _27504_/Y (NAND3x1_ASAP7_75t_SL)
    27.3  130.7 v _27507_/Y (OR2x2_ASAP7_75t_SL)
    ...   (20 more OR2, OR3, OR4 and OR5 gates)
    37.3  734.3 v _27657_/Y (OR3x1_ASAP7_75t_SL)
    25.2  860.6 ^ _27680_/Y (AO331x1_ASAP7_75t_SL)
         927.8   data required time
          67.2   slack (MET)

These are RTL fixes rather than layout ones: registering the report
handshake's clear, computing ``a_line + 1`` and the next address one stage
earlier, and registering ``fl_ready`` would each take a path out of the list.

Checks
------

Each check of the flow was run once on a bad input, on this placement:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What stopped the flow
   * - an SDC line naming a port that does not exist
     - ``FAULT: constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.``
   * - host-write outputs without an output delay
     - ``FAULT: constraints: Warning: There are 595 output ports missing set_output_delay.``
   * - a macro moved to the die's corner and left unfixed, and one cell's VDD
       pin disconnected
     - ``FAULT: macro g_desc\[0\].u_desc_ram.u_macro is PLACED, not fixed``,
       ``... lies outside the core`` and ``FAULT: supply pin _25819_/VDD is not
       on a POWER net``
   * - the first west-column macro turned from MY to R0 in the DEF
       (``tests/cases/check_floorplan``)
     - ``FAIL: macros: g_desc[0].u_desc_ram.u_macro is R0, the plan has MY``

The netlist of run 2's global placement, with scan stitched, was proved equal
to the RTL with ``scan_en`` held at 0 and the scan outputs taken off both.

We also ran sign-off's early check on run 3 with a scratch configuration.
Lock, taps, exceptions and the constrained check passed in all three modes.
The sdc check failed only because the slice's configuration has no
``[[timing.port]]`` entries yet, which must give the budgets of *Aspiring-RXP
physical design*. It also asked for a driving cell on ``clk``, which the SDC
now has, left out when the abstract is written.

Not checked yet
---------------

The clock tree, routing, hold with a real tree, the hold-buffer area, the
macros' early clock tap and IR drop are all later steps. No DRC count exists
before routing.

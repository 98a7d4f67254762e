Top placement within the period
===============================

Runs 3 to 15 took the top, with its scan group at 32 chains, through detailed
placement (``make top-place``). They decided the top's outline, where its
macros stand, how the top's chains are stitched, and that placement ends
with a setup repair. They also found that the flow's SDC timed every
register of the top at 5 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ps)
     - Worst path
   * - 3
     - 32 chains, stitched by pin group
     - global placement
     - -92.1
     - ``g_slice[0].u_hw_stage`` to ``hw_data[62]``
   * - 4
     - 160 um outline, macros against the slices
     - global placement
     - -38.8
     - ``u_bist_control.ports_open`` to ``pl_ready[0]``
   * - 4
     - the same
     - detailed placement
     - -427.2
     - ``u_bist_control.ports_open`` to ``pl_ready[3]``
   * - 5
     - setup repair after placement
     - detailed placement
     - 0.0
     - (internal paths timed at 5 ns)
   * - 6
     - flow SDC with ``clk`` through the gates
     - detailed placement
     - -216.3
     - ``test_mode`` to ``u_slice3/rst_n``
   * - 6
     - ``test_mode`` multicycle in the flow's file
     - detailed placement
     - -76.7
     - ``g_slice[3].u_fill_port`` to ``u_slice3/fl_data[26]``
   * - 6
     - fill ports in the channels
     - detailed placement
     - -1.6
     - ``u_slice3`` to ``scan_out[53]``
   * - 8
     - the next RTL
     - detailed placement
     - -66.0
     - ``scan_en`` to ``u_clock_control.scan_en_q``
   * - 9
     - scan flops' enable behind a buffer of its own
     - detailed placement
     - 0.0
     - (worst +102.3, ``g_slice[3].u_fill_port.high_bits[57]``)
   * - 11
     - the next RTL, slice tree of large buffers
     - detailed placement
     - -282.9
     - ``g_slice[3].u_fill_port.fl_valid`` to ``fl_queue[4]``
   * - 12
     - fill ports' regions reach into the column
     - detailed placement
     - 0.0
     - (worst +50.9, ``u_slice1`` to ``pl_ready[1]``)
   * - 15
     - the next RTL, slice run 11
     - detailed placement
     - -12.1
     - ``g_slice[1].u_fill_port.lane`` to ``u_slice1/fl_data[3]``

All figures are at the slow corner with ideal clocks, placement-estimated
wires, scan flops, clock gates, the 5% derates and 30 ps of uncertainty. Run
15 is on the current RTL (26,529 cells, 10,227 registers, 10,108 of them
scanned in 32 chains of 315 or 316) and the abstract of slice run 11. Its
WNS is -12.1 ps and its TNS -30.6 ps over four paths, three into slice 1's
fill pins from the fill port's ``lane`` select and one to ``pl_ready[0]``.
Its worst hold slack, -0.3 ps into a ring-index macro's write data, is left
to the clock tree, which clocks the macros early. The top fills 65.1% of its
core. The picture of run 15 is ``rxp_top_placed.png``.

Outline and macros
------------------

In the 140 um outline the ring-index macros of slices 0 and 1 stood against
the east edge beside the south halves of their slices, between the slices'
host-write pins and the top's. Their host-write registers were placed along
the 7.5 um of rows beside the macro and below the slice, and run 3's worst
path crossed the macro::

  g_slice[0].u_hw_stage.read_select[4]$_DFF_P_/QN   82.9  4082.9
  rebuffer11924/Y (BUFx3)   33.7 fF  35.5  4174.1
  rebuffer11925/Y (BUFx3)            74.2  4340.5   (wire 92.3)
  rebuffer12618/Y (BUFx3)   32.8 fF  31.5  4424.4
  rebuffer12619/Y (BUFx3)            51.0  4562.2   (wire 86.8)
  hw_data[62] (out)                        4612.1
  slack (VIOLATED)                           -92.1

Run 3 also filled 74.7% of the core against the plan's limit of 75%, before
any clock tree or hold buffer. The top is now 160 um wide. The column's
macros stand 4 um from the slices, mirrored so that their pins face east,
and each ring-index macro is level with the north half of its slice, beside
the channel that carries its reports and fills. The whole east edge is left
to pins, and the host-write registers stand in the 25.6 um of rows east of
the macros, level with their pins. *Aspiring-RXP physical design* gives the
slots; the specification's table of sizes still gives 140 x 700 um.

Chains
------

The stitch cut the die into one strip a chain, west to east, with both ends
near the north edge, which suits the slice but not the top, whose scan pins
are on the west edge. Chains are now stitched by pin group: the chains whose
pins share a stretch of the plan take a share of the flops nearest to it,
run out and back within a wedge from the middle of the stretch, and keep the
two flops nearest to it for their ends. The top's 32 chains have their pins
in four groups of 8, beside the four channels, so no chain end is more than
about 90 um from its pins. Run 4's first stitch ended a chain at the fill
port of slice 0, 270 um from its pins (``scan_out[76]``, -19.5 ps). With the
ends kept, the chains hold 315 or 316 flops, and the worst scan path is
``scan_out[53]``, a slice chain that crosses the top unregistered.

Channels and placement repair
-----------------------------

The placement blockages over the channels did not keep the global placer
out of them: the fill ports' output gates sat in the channels beside the
slices' north pins, and legalization moved them up to 100 um, into the west
strip. Run 4 went from -38.8 ps at global placement to -173.3 ps at detailed
placement. The channels now have rows (2 um from each macro, 15 rows in
each), and each slice's fill port is held in the channel above its slice by
a region of the plan.

The design repair after placement then buffered the long nets with strings
of BUFx2, each 60 to 90 ps, which took run 4 to -427 ps on ``pl_ready``.
A setup repair on the placement's estimate now follows it, so run 5 met
timing. The stock flow repairs setup only after the clock tree.

Scan enable
-----------

Run 8 stopped short on the clock control's copy of ``scan_en``, which the
hold-off compares with the port within the cycle. The port fed the scan
flops' 10,108 enable pins too, and repair had built their tree as a chain
of buffers, at whose end the clock control stood::

  scan_en (in)                          500.0   503.1
  input1401/Y (BUFx6f)                   16.4   519.6
  ... 4 buffers                                 659.2
  rebuffer9686/Y (BUFx3)    fanout 20    53.3   713.9
  ... 4 buffers             fanout 8-22         931.6
  rebuffer12536/Y (BUFx2)   fanout 7     44.5   985.8
  _42846_/Y (AND2x2)                     24.9  1020.0
  u_clock_control.scan_en_q$_SDFF_PP0_/D        1020.0
  slack (VIOLATED)                               -66.0

The scan swap now hangs the flops' enables on a net of their own, driven by
one buffer from the port, so the enable's tree stays off the clock
control's path. Run 9 meets every path.

Fill ports and the ring index
-----------------------------

With the next RTL, run 11 held the fill ports in the channels west of the
column, while the ring index that loads them stands in the column, and the
handshake between the two went there and back within the cycle::

  g_slice[3].u_fill_port.fl_valid$_DFFE_PP_/QN            72.6
  ... 4 buffers                                          264.6
  rebuffer4372/Y (BUFx3)    57.7 fF        87.0          440.8
  remap12802/Y (AND3x1), after the wire   308.9          749.7
  ... 9 gates and buffers                               1210.8
  g_slice[3].u_fill_port.fl_queue[4]$_DFFE_PP_/D        1211.0
  slack (VIOLATED)                                      -282.9

The fill ports' regions now take in the rows of the column at the channel's
height too, beside the top of each ring-index macro, and run 12 meets every
path.

Flow SDC
--------

The flow's file defined the five shift clocks on the outputs of the clock
control's gates in every mode, with ``-add``. A clock defined on a pin stops
every other clock there, so in the flow, and in synthesis, every register of
the top was clocked by ``shift_top`` alone, with a 5 ns period, and only
paths to and from ports were timed at 1 ns. Run 5's WNS of 0 rested on
that. The shift clocks are now defined in the shift mode only, and ``clk``
times the shift paths in the flow at the shorter period. Synthesis of the
top then went from +104 ps to -545 ps of ideal slack before repair.

With ``clk`` through the gates, ``test_mode`` reached every slice's
``rst_n`` and ``test_mode`` pins within its 500 ps port budget, across up to
420 um::

  test_mode (in)                     500.0  505.5
  input1480/Y (BUFx12f)               20.8  526.6
  remap13209/Y (NAND2x2)              17.2  561.0
  ... 7 buffers
  u_slice3/rst_n (rxp_slice)                853.2
  library setup time                -137.9  636.9
  slack (VIOLATED)                          -216.3

``test_mode`` is constant in every mode that sign-off times and is free in
the flow's file only so that repair sees both values, so there its paths
have a setup multicycle of 4.

Causes in the RTL
-----------------

These paths are left to the RTL:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``u_bist_control.ports_open`` to ``pl_ready[0..3]`` and
       ``cp_ready``
     - -38.8 and -39.3 at global placement, +28.7 after repair
     - one register gates the ready of all four payload stages and of the
       completion stage, on opposite edges of the top, within the cycle; a
       copy of ``ports_open`` in each port stage would keep the path local
   * - ``u_slice1/pl_ready`` to ``pl_ready[1]``
     - +31.6
     - the slice's ready passes the top's payload stage to the port in the
       same cycle
   * - ``g_slice[3].u_fill_port.high_bits[26]`` to ``u_slice3/fl_data[26]``
     - -76.7 before the fill ports were held in the channels, -12.1 in
       run 15 (from ``lane``)
     - ``fl_data`` is a multiplexer of ``high_bits`` and ``low_bits``
       selected by ``lane``, after the registers; registering the selected
       word would put a register right at the slice's pins
   * - ``scan_en`` to ``u_clock_control.u_gate_slice3.u_gate/ENA``
     - -426.5 after the clock tree (*First clock trees of the top*)
     - ``scan_en_change`` is decoded from the port and enters the gate
       enables in the cycle of the change; the root gates are clocked about
       450 ps before the top's registers, so the path has about 600 ps less
       than a register-to-register path

The last path, after the clock tree::

  clock network delay to the reference register       734.5
  input external delay                       500.0   1234.5
  scan_en (in)                                 3.5   1238.0
  _34302_/Y (INVx1), _34303_/Y (AO221x2)      47.8   1303.3
  remap15956/Y (AND2x4)                       28.6   1331.9
  ... 7 buffers                              266.7   1598.6
  u_clock_control.u_gate_slice3.u_gate/ENA           1598.6
  u_gate_slice3/CLK                                  1280.5
  library setup time                         -78.4   1172.1
  slack (VIOLATED)                                   -426.5

Checks
------

``make top-place`` passed the floorplan check (outline, 65.2% utilization,
macro slots, keep-outs, pins, layers, and 32 chains of at most 400 flops
ending at their own ports) and the constraint, macro and supply checks.
Before ``test_mode`` got its multicycle, a full false path on it left the
slices' ``test_mode`` pins unconstrained, and the check stopped::

  FAULT: constraints: Warning: There are 4 unconstrained endpoints.
  FAULT: constraints:   u_slice0/test_mode

Not checked yet
---------------

Everything after placement. *First clock trees of the top* has the first
clock trees.

Static IR drop of the slice
===========================

The sign-off run on the current RTL failed only the static IR drop, with the
worst point on the register file ``u_state_ram.u_macro``::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.66857 % (at most 0.3), 4.68 mV at u_state_ram.u_macro (40.468, 144.24)
        fail drop/VSS: 0.46957 % (at most 0.3), 3.29 mV at u_state_ram.u_macro (40.468, 143.856)

Cause
-----

The drop analysis feeds each net at its 30 M6 pin straps, which cross the
whole slice every 5.4 um, so the drop builds up below M6. It takes the
register file's power from its Liberty view, 5.5 mW at the workload, not the
1.8 mW of the SRAM estimate. The macro is 8.4 um wide and its supply pins
are M4 bars, and the M5 straps at 5.4 um put exactly one strap of each net
over it. The segment currents of the analysis show the whole macro current
rising through that one strap (x = 39.372 um for VDD) and its six M5-M6
crossings::

  M5,39.3720,158.4480,M6,39.1600,158.5770,0.001253
  M5,39.3720,131.5680,M5,39.3720,132.3360,0.000464
  M4,39.3720,131.5680,M4,40.4680,131.5680,0.000328

At 1.25 mA a crossing the drop sits in the M5-M6 vias, the M5 strap between
crossings and the M4 bars. Away from the macro the cells were marginal as
well: the clock tree's root and leaf buffers read 2.1 to 2.2 mV, most of it
in the 0.018 um rails between via stacks 5.4 um apart.

Fix
---

We halved the core's M5 strap pitch to 2.7 um and gave the register file a
macro grid of its own, with M5 straps at 1.08 um joined to its M4 bars and to
the M6 pins. The other macros keep the core's straps, which now give six of
each net over each memory.

A first attempt put the 1.08 um straps over every macro. The grid generator
then cut the core's straps at the lower memories' halo, 0.02 um above the top
rail of the last row, and dropped seven of that rail's via stacks. The rail read 2.44 mV (0.35%) there, while the register file came
down to 1.06 mV.

Results
-------

Both runs were built from a clean build folder with ``make slice-final`` on
eight threads (2 minutes 37 seconds each), and judged with the sign-off
command's ``power`` and ``ir`` checks alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Dense straps on every macro
     - Final
   * - M5 strap pitch, core / register file (um)
     - 5.4 / 5.4
     - 5.4 / 1.08
     - 2.7 / 1.08
   * - M5 strap pitch over the memories (um)
     - 5.4
     - 1.08
     - 2.7
   * - power at the workload (mW)
     - 32.1
     - 32.2
     - 32.3
   * - IR drop VDD
     - 0.67% (4.68 mV, register file)
     - 0.35% (2.44 mV, rail at y = 74.25 um)
     - 0.23% (1.58 mV, ``clkbuf_leaf_4_clk``)
   * - IR drop VSS
     - 0.47% (3.29 mV, register file)
     - under 0.3%
     - 0.21% (1.49 mV, ``clkbuf_leaf_4_clk``)
   * - register file's own drop, VDD (mV)
     - 4.68
     - 1.06
     - 1.06
   * - memories' own drop, VDD (mV)
     - 1.16
     - 0.42
     - 0.58
   * - M5 routing resource (global route)
     - 324,189
     - 293,351
     - 288,233
   * - router violations, final overflow
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup slack, slow corner (ps)
     - +49.2
     - +81.6
     - +41.9
   * - hold slack, fast corner (ps)
     - +10.9
     - +10.3
     - +6.7
   * - utilization
     - 58%
     - 58%
     - 58%

The final run's ``ir`` check::

  PASS  ir           2 of 2 items passed, 384 s
        note: static, with ideal supplies: VDD over its 30 pin shapes on M6; VSS over its 30 pin shapes on M6

The slack figures are the flow's final reports, not sign-off's, and moved by
routing noise. The flow's checks (timing, hold buffers, routing) passed in
every run.

Not checked
-----------

- Only ``power`` and ``ir`` were run on the new layout. The whole sign-off
  run, with DRC, LVS and the sign-off timing, is still to be repeated.
- The hold slack at the fast corner fell from 10.9 to 6.7 ps. It is met,
  but flat timing at the top can take a few picoseconds of it.
- The memories' current comes from their Liberty views, so every macro
  figure is an estimate.
- The grid generator still warns of a missing M4-M5 via wherever a strap
  overlaps only the end of a macro's M4 bar, 220 times against 110 before.
  These are partial overlaps at the macros' edges.

Static IR drop of the slice on its 52% outline
==============================================

Slice run 15, the first on the 85.806 x 169.56 um outline, passed every
check of sign-off but the static drop of VDD::

  FAIL  ir           1 of 2 items passed, 1465 s
          fail drop/VDD: 0.41729 % (at most 0.3), 2.92 mV at sram_clock_buffer_4 (35.829, 166.59)

Diagnosis
---------

We read the voltage and segment-current tables of that run
(``ir/VDD.voltage.csv``, ``ir/VDD.current.csv`` in the sign-off folder).

- The worst cells all stand in the top two rows, above the last M6 supply
  pair. The M6 pairs are the slice's supply pins, and the analysis feeds
  the net over them, so these rows are fed down from that pair through an
  M5 strap, 2.7 um long. With the first pair 0.753 um above the core's lower
  edge, the last one stood 4 um below its upper edge.
- The worst of them, ``sram_clock_buffer_4``, drives the register file's
  clock pin at 1 GHz. The flow put it 3 um west of the register file, in a
  row that ends at the macro's halo, 1.9 um along the M1 rail from the
  nearest M5 strap (x = 33.972 um). The rail lost 1.15 mV over the last
  micrometre to the buffer; there is no strap on the far side, because the
  register file's grid takes the halo.
- The next worst points were the other SRAM clock buffers, also in the top
  rows (``sram_clock_buffer_1``: 1.9 mV on VDD, 2.07 mV on VSS, against the
  limit of 2.1 mV).

Fix
---

- ``flow/rxp_slice/pdn.tcl``: the offset of the M6 pairs is found from the
  core's height, so that the 31 pairs stand 2.364 um from the lower and the
  upper edge of the core alike (``FLW-0961`` in the floorplan log).
- ``flow/cts_repair.tcl``: each SRAM's clock buffer stands on the nearest
  vertical supply strap of its row that lies at most one strap pitch further
  from the SRAM (``SRAM_CLOCK_STRAP_REACH``), so that the strap's via stack
  feeds it directly. At the top this moves the buffers by up to 5.4 um.

Results
-------

Slice run 16, built with ``make slice-final`` from a clean build folder
(3 minutes 22 seconds on 8 threads), judged by ``signoff run
signoff/rxp_slice.toml --only ir,slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - IR drop VDD
     - 0.417% (2.92 mV, ``sram_clock_buffer_4``)
     - 0.224% (1.57 mV, ``sram_clock_buffer_4``, now at x = 34.45 um)
   * - IR drop VSS
     - under 0.3% (2.07 mV, ``sram_clock_buffer_1``)
     - 0.19% (1.34 mV, ``sram_clock_buffer_4``)
   * - setup slack, sign-off (ps)
     - +43.3
     - +62.2
   * - hold slack, sign-off (ps)
     - +8.1
     - +12.0

::

  PASS  electrical   19 of 19 items passed, 368 s
  PASS  slack        54 of 54 items passed, 369 s
  FAIL  ir           2 of 3 items passed, 627 s
          fail pending/drop/VDD: nothing fails under the pending row rxp_slice:ir:drop/VDD: remove the row
  PASS  clocks       15 of 15 items passed, 1125 s

The row ``rxp_slice:ir:drop/VDD`` then left ``signoff/pending``.

Run 16 also carries two changes that are not about the drop: the routed
repair keeps slew and load 10% inside their limits, and the slice's timing
views are written without drivers on its inputs. The first is in the setup
figure above; the second is described in
`the top's closing record <rxp_top_07_closing.rst>`_.

Taken back
----------

Slice run 17 held the host-write outputs for 70 ps after the slice's
registers' clock (``set_output_delay -min -70``), to spare the top the delay
cells behind them. The slice's hold buffers went from 2.6% to 5.3% of its
cell area and its utilization from 52.0% to 52.9%, close to the window's
53%. The new views moved the top's synthesis and placement, and its next
tree (top run 35) came out 75 to 90 ps late on two payload stages, so the
change was taken back and the top's slices were clocked later instead.

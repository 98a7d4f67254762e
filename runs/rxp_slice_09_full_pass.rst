The slice's first full pass
===========================

Slice run 12 built the slice from a clean checkout to its GDS and abstract
(``make slice-abstract slice-final NUM_CORES=8``, about 4 minutes), with the
scan swap that can take its scan enable from another net, which the slice
does not use. The layout came out as in run 11: the flow's final check gave
setup +65.5 ps and hold +10.4 ps. The whole sign-off run in every mode
(``signoff run signoff/rxp_slice.toml --record -j 6``) signed it off::

  PASS  slack        54 of 54 items passed, 622 s
  PASS  ir           2 of 2 items passed, 1317 s
  PASS  drc          3 of 3 items passed, 1349 s
  PASS  mutants      2 of 2 items passed, 1497 s
  SIGNOFF PASS rxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the final slice (``make
scan-shift-rxp_slice`` and the others of ``own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - SCAN PASS, 16 chains of 387 or 388, 6,207 flops, 588 shifts each
   * - scan chain rules
     - PASS
   * - reset in four states
     - PASS, 11 control outputs known 128 cycles after reset
   * - SLVT share
     - 92 of 26,319 cells, 0.3%
   * - hold buffers
     - 1,050 cells, 83.3 um2, 2.0% of cell area
   * - clock tree, slow corner
     - insertion 144.1 to 269.9 ps, skew 125.9 ps over 6,212 registers
   * - shift drop at the typical corner
     - 8.63 mW, 0.048% on VDD and on VSS
   * - utilization
     - UTILIZATION FAIL, 57.7% of the 12,602 um2 core against 52%

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice sign-off run 11 (``rxp_slice_08_signoff_pass.rst``)
     - This run
   * - setup slack, worst mode and corner
     - +46.2 ps
     - +72.1 ps
   * - hold slack, worst mode and corner
     - +7.5 ps
     - +6.5 ps
   * - power at the peak workload
     - 32.3 mW
     - 31.9 mW
   * - IR drop, functional peak
     - 0.23%
     - 0.18% (1.23 mV)
   * - clock latency and skew (sign-off)
     - 297 ps, 23 ps
     - 229 ps, 29 ps
   * - lines, branches covered
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - mutants caught, all and control
     - 96.7%, 80%
     - 96.7%, 80%

The utilization is the one miss. Synthesis put the slice at 51.9%, and the
scan flops, the port buffers, the repair and the taps took it to 57.7%. It
stands in ``signoff/pending``. Meeting 52% would take a slice about 11%
larger, which moves the top's plan, so we leave it to the next floorplan
change. The figures of the SRAM macros' timing and power are estimates,
because their views are typical only.

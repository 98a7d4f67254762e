Slice scan chains over their limit
==================================

Run 6 synthesized the slice's RTL after its units had grown, and the flow
stopped at the scan stitch, after the first global placement::

  [INFO FLW-0913] scan swap: 6769 flops swapped, 0 excluded
  [ERROR FLW-0921] 6769 scan flops do not fit 16 chains of 400

The slice's scan group has 16 chains of at most 400 flops, 6,400 in all. Run
5 had 6,207 registers; run 6 has these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_rotator``
     - 2,383
   * - ``u_report``
     - 1,739
   * - ``u_ingress``
     - 1,355
   * - ``u_cache_state``
     - 519
   * - ``u_take_queue``
     - 391
   * - BIST engines
     - 274
   * - ``u_split`` and the slice control
     - 108
   * - all
     - 6,769

The chains are 369 flops short. Nothing in the layout can mend this: the
RTL has to keep fewer registers, or the specification has to allow longer
chains or more of them in the slice's group. Until then ``make slice-gp``
fails, and so does CI's run of the flow, as it should. The floorplan, the
constraints and the placement itself were not in question: everything up to
the stitch ran as in run 5.

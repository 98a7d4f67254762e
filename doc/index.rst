Aspiring-RXP documents
======================

Aspiring-RXP places received packets into host receive buffers for 2,048
receive queues, in four slices under one top, in ASAP7 at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Aspiring-RXP specification <spec.rst>`_
     - units, memories, pipelines, clocks, resets, scan, sizes and margins
   * - `Aspiring-RXP interface <interface.rst>`_
     - ports, queue protocol, configuration packets and the outcomes where
       requests meet
   * - `Aspiring-RXP physical design <physical.rst>`_
     - floorplan, power grid, clock trees and port budgets
   * - `Aspiring-RXP protocol models <protocol_model.rst>`_
     - Murphi models of the descriptor protocol and the cache-state pipeline
   * - `Reference model <model.rst>`_
     - Python reference model and the rates derived from it
   * - `Aspiring-RXP slice verification <verification.rst>`_
     - test plan of the slice
   * - `Aspiring-RXP top verification <verification_top.rst>`_
     - test plan of the top
   * - `Look latency (release 1.1) <look_latency_plan.rst>`_
     - the look map's change for release 1.1, its bound, cost and measured
       latencies
   * - `Aspiring-RXP design review <design_review.rst>`_
     - findings of the design reviews and the tests that cover them
   * - `Aspiring-RXP integration notes <integration.rst>`_
     - what chip integration and software need around the block
   * - `Aspiring-RXP own sign-off checks <own_checks.rst>`_
     - the project's own sign-off scripts and what each was seen to fail on

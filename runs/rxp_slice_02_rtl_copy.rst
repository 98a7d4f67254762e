Equivalence against a moving RTL
================================

Run 4 placed the slice cleanly, and then the equivalence check of its global
placement failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 4
     - Run 5
   * - cells after synthesis (registers)
     - 23,256 (6,126)
     - 23,434 (6,207)
   * - worst setup slack at placement
     - positive
     - +28.5 ps
   * - equivalence of the global placement with the RTL
     - not equivalent, 5,133 points differ
     - equivalent

Cause
-----

The first differing output was ``pl_ready``, and 81 registers of the
reference had no partner in the netlist. ``rtl/rxp_take_queue.sv`` had been
edited 49 s after synthesis read it and 36 s before the reference was built,
so the check compared the netlist with a newer RTL. Nothing was wrong with
the layout.

Fix
---

Synthesis now reads a copy of the level's RTL in its own build folder, and
the equivalence check builds its reference from that copy. Run 5, on the
next edit of the RTL, passed. The check still proves the netlist against the
RTL that produced it, so an edit made after synthesis shows only in the next
run, as it should.

The longest path of run 5 is still the report handshake, ``qr_ready`` into
``u_report.count[15][62]``, at +28.5 ps. ``fl_ready`` no longer comes from a
long cone (+266 ps).

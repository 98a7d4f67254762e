Cell count and the descriptors per queue
========================================

The requirements plan about 24,000 cells a slice, 14,000 in the top and
110,000 placed in all, and let ``DESC_PER_QUEUE`` (D) run from 1 to 4. We
counted at the first syntheses and placements of the current RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (registers)
     - Placed cells, taps aside
     - Run
   * - slice
     - 23,705 (6,203)
     - 27,142
     - slice run 7, sign-off ``size`` and ``placement``
   * - top, own logic
     - 26,264 (10,223)
     - 37,132
     - top run 6
   * - all levels as placed
     -
     - 145,700
     - four slices of run 7 and top run 6

We keep D = 2:

- D sets the number of descriptor macros, 2D a slice. Only D = 2 gives the
  25 macros of the plan, and D = 4 does not fit the 16-bit queue field of the
  cache-state row.
- The slice's logic hardly depends on D. Its largest parts are the
  consumption counts of 512 queues (about 9,800 cells) and the rotator and
  line merge (about 6,800), neither of which shrinks with D = 1.
- The reference model gives line rate at 2 KB buffers with D = 2
  (*Reference model*, section "Derived rates"), and D = 1 would pause a
  stream on every packet that needs a buffer within one round trip.

The placed total is about a third over the plan's 110,000. The top carries
most of it: its two-entry host-write stages (594 bits a slice, about 7,500
cells) and its ring-index pipelines (about 9,300) were not in the plan's
estimate of 14,000, and placement adds port buffers and repair. Both levels
stay within the sign-off size check (synthesized cells at most 1.5 times the
planned 48,000 and 28,000). The excess is listed in ``signoff/pending``.

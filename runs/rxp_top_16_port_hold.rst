Hold at the top's ports on sign-off's extraction
================================================

Top run 50 (*Release 1.0.2 run*) missed hold at FF on 433 input ends in
func and capture mode (``cp_valid`` to ``u_cp_stage.out_valid``, -24.3 ps),
on one scan link in shift (-8.3 ps), and the slew limit at one output cell;
the own check flat-timing missed hold in func (-24.5 ps) and in shift
(-36.1 ps, ``hw_data[10]``). This record finds the cause on that layout,
mends it in the port repair and gives the run that judged the result: slice
run 21 and top run 51.

Cause: the two extractions
--------------------------

The port repair's timer, reading its own extraction of top run 50's final
database, put ``cp_valid`` to ``u_cp_stage.out_valid`` at -8.7 ps at FF in
func mode. The same timer on the same database, reading sign-off's SPEF
(``parasitics/FF.spef`` of the run), put it at -24.5 ps, against sign-off's
-24.3 ps. The difference lies wholly in the parasitics:

- The capture register's clock came 21.4 ps later on sign-off's SPEF
  (447.1 against 425.7 ps, late arrival), most of it on two trunk nets of
  the top's tree. On one, ``clknet_5_3_0__14105_``, the router's extraction
  gives 25.5 fF (7.4 fF of coupling) and sign-off's 27.2 fF (8.8 fF), and
  the buffer's delay there is 46.6 against 58.7 ps.
- The register that the port budgets count from (the helper picks the one
  nearest the mean) moved with the parasitics:
  ``u_prefetch.g_slice[2].u_request_fifo.entries[4]`` at 352.7 ps on the
  router's extraction, ``g_slice[3].u_ring_index.u_item_fifo.entries[11]``
  at 360.6 ps on sign-off's.
- Both sessions give the cut layers 17.2 Ohm (V1 to V3) and read the kit's
  rules. The router's extraction is its own; sign-off's is OpenROAD's,
  on the layout read anew from the DEF and the LEFs.

Over every end within 5 ps of hold at FF in func mode (611), sign-off's
reading was 11.7 ps worse on average and at most 22.8 ps; in shift mode
(990 ends) 15.8 ps worse on average. The shift scan link read +8.4 ps on
the router's extraction and -8.3 ps on sign-off's. OpenROAD's extraction of
the DEF that the router wrote, with the kit's cut resistances set as
sign-off sets them (``flow/extract_def.tcl``), gave the trunk net 27.2276 fF,
sign-off's figure to the last digit, in 41 s.

Sign-off judges output hold in its own way: its ``output_hold/shift/FF``
passed at +5.5 ps on ``hw_data[10]``, while the mode's constraints on its
SPEF read -36.1 ps there. The own check flat-timing reads the constraints,
with the port budgets counted from the top register nearest the mean of the
top's own registers. In shift mode that is a clock-control register,
clocked about 68 ps after the host-write registers at FF, so the check read
767 outputs short of hold (worst ``hw_queue[6]``, -34.9 ps).

The mend
--------

A port repair step may now time OpenROAD's extraction of the DEF that the
router writes: ``def`` as sign-off reads the layout, ``flat`` with the own
check's port budgets. With both corners loaded (``both``), hold repair keeps
a stated setup slack at the slow corner. Two steps follow the flow's setup
step (*Aspiring-RXP physical design*, port repair).

Each try below reran the port repair on slice run 20's abstract and the
routed top (about 7 minutes with the final stage), and was judged by the
flow's final check, ``signoff run signoff/rxp_top.toml --only
slack,electrical`` and ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - Last steps
     - Flow's final check
     - Sign-off slack (FF hold)
     - flat-timing
   * - func hold 2 ps on ``def``, 30 ps of setup kept; shift registers on
       ``def``
     - fails, setup -18.0 ps: hold repair sized ``load_slew12371`` on
       ``cp_valid``'s path to ``u_prefetch.completed`` from BUFx10 to BUFx2
     - not run
     - not run
   * - the same with 60 ps kept
     - clean (+7.3 ps)
     - passes, hold +1.0 ps; electrical and clocks pass
     - hold -0.1 ps in func (``scan_in[7]`` into ``u_slice0``), -36.1 ps in
       shift
   * - and shift hold 2 ps on ``flat``, 60 ps kept
     - clean (+7.3 ps)
     - passes, hold +1.0 ps
     - shift passes (+1.9 ps); func -0.1 ps
   * - func hold 6 ps, 60 ps kept
     - fails, setup -2.3 ps on the same ``cp_valid`` path
     - not run
     - not run
   * - func hold 4 ps, 70 ps kept; shift as above
     - clean (+7.0 ps)
     - passes, setup +32.1 ps, hold +1.9 ps
     - passes: setup +24.8 ps, hold +1.9 ps

``-skip_size_down`` alone did not stop the downsizing, and keeping the
cells of every path under 80 ps of setup slack at their size did not cover
``load_slew12371``, whose path had 127 ps at sign-off. The last row is the
committed setting.

Slice run 21 and top run 51: the run of record
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a clean checkout
of commit ``5ad2120`` with an empty build folder built both levels to GDS
and ran both sign-offs and the own checks in 86 minutes of wall time. The
slice's final DEF has the same hash as slice run 20's, and the top's the
same hash as the last try above, built in another tree. The flow's check of
each final stage was clean (top: setup +7.0 ps and hold +4.7 ps on the
flow's constraints, hold buffers 6.4% of cell area).

::

  SIGNOFF PASS rxp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks: 16 passed, 0 failed

Own checks::

  SCAN PASS: 16 chains, 6207 flops, 588 shifts each
  SCAN PASS: 96 chains, 34994 flops, 588 shifts each
  SLVT PASS: 3269 of 148047 cells, 2.2%, at most 28% in each level
  HOLD BUFFERS PASS: 2.21% of cell area (under 10%), in every mode
  HOLD BUFFERS PASS: 6.40% of cell area (under 10%), in every mode
  flat timing: func at slow: worst setup slack 24.8 ps, worst hold slack 26.0 ps
  flat timing: func at fast: worst setup slack 197.1 ps, worst hold slack 1.9 ps
  flat timing: shift at slow: worst setup slack 32.1 ps, worst hold slack 26.0 ps
  flat timing: shift at fast: worst setup slack 189.2 ps, worst hold slack 1.9 ps
  functional, VDD: 1.755% at 1.25 times the power, over all levels
  shift, VDD: 0.999% at 1.25 times the power, over all levels
  IR BUDGET PASS: both workloads within 3% per rail at 1.25 times their power
  BIST PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 50
     - Top run 51
   * - top setup and hold slack, worst mode and corner
     - +32.1 ps, -24.3 ps
     - +32.1 ps, +1.9 ps (func and capture, FF)
   * - top power and IR drop, functional peak
     - 170.3 mW, 1.219%
     - 170.5 mW, 1.216%
   * - top port skew and clock slew
     - 49.3 ps, 56.6 ps
     - 49.3 ps, 56.6 ps
   * - top clock latency and skew, SS
     - 612 ps, 179 ps
     - 612 ps, 179 ps
   * - placed cells, top and in all
     - 43,918 and 146,582
     - 45,383 and 148,047
   * - hold buffers of the top (own check)
     - 5.10%
     - 6.40%
   * - flat timing, setup and hold (own check)
     - +22.3 ps, -36.1 ps
     - +24.8 ps, +1.9 ps
   * - IR drop at 1.25 times, functional and shift (own check)
     - 1.76%, 1.00%
     - 1.76%, 1.00%
   * - coverage and mutants, top
     - 99.0% / 97.0%, 28 of 30 and 17 of 20
     - 99.0% / 97.0%, 28 of 30 and 17 of 20

The slice's figures are those of slice run 20: setup +43.6 ps, hold
+11.4 ps, 0.253% of IR drop at 32.0 mW.

The --release run
-----------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` on commit
``95637a1``, in the tree of the record run (79 minutes). That commit adds
the record and changes a comment of the port repair, so the port repair and
the top's final stage ran again; the top's final DEF has the same hash as
top run 51's. Both sign-offs applied the release bars with nothing open at
either level:

::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS rxp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 16 passed, 0 failed

``make handoff`` then wrote the hand-off folder from this build (GDS,
netlists, SPEF of three corners, constraints, timing reports, IR maps and
the slice's LEF and Liberty views, with SHA256SUMS). It is not committed.

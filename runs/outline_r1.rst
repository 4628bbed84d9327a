Layout at the 52% start with the scan flops counted (outline_r1)
================================================================

The floorplan sized the core from the synthesized netlist, which has no
scan flops. The scan swap stage replaces 18,906 flops by their SDFH and SDFL
twins before placement, and each twin is 0.27 um wider (0.0729 um2 more),
so placement started from 1,378 um2 more standard-cell area than the
floorplan had counted. The own outline check and the CI floorplan check
both read the floorplan DEF, written before the swap, and passed at 51.9%.

Cause and fix
-------------

Both checks now read the DEF that placement starts from (``build/pdn``,
after the swap), with tap cells left out as before (commit 3813bd0). On
the released outline, rebuilt from commit 3813bd0's flow, both fail:

.. code-block:: text

   outline_check.py   FAIL utilization 55.4% outside 51% to 53%
                      start: cells 15256.5 um2, macros 6741.5 um2, core 243.92 x 162.81 um
   check_floorplan.py start: core 243.92 x 162.81 um, utilization 0.554, aspect 1.498
                      FAIL utilization 0.554 outside (0.5, 0.54)

The same outline check on the floorplan DEF gives the old 51.9%. The
floorplan stage now counts each flop at its scan twin's size, with the twin
rule shared with the swap stage (commit 682bab2):

.. code-block:: text

   cells with scan 15256.5 um2, macros 6741.5 um2, core 251.91 x 167.94 um, die 254.07 x 170.10 um

At the new outline the router left one M5 spacing violation, between the
pin ``scan_in[5]`` and the end of a 408 nm VDD strap over ``u_r_ram_1``
that reaches below the core. The power grid stage now moves a south or
north pin that lies within 0.3 um of a 408 nm M5 strap to the nearest
clear track. It moved four pins (``clk_tx`` +0.576 um, ``scan_in[2]``
-0.144, ``scan_in[4]`` +0.144, ``scan_in[5]`` +0.240), and detailed routing
ended with 0 violations. Nothing else in the RTL, the constraints or the
flow changed. The ECO stage of release 1.1 now writes the cells that it
removed and its new registers, and ``make eco-except`` writes the frozen
exceptions of the ECO configuration from them (commit 80d88cc).

The run
-------

Commit 3ec57b1 was cloned into an empty folder with ``build`` a link to an
empty folder, and ``make signoff`` ran in it from a shell started by
``env -i`` with only ``PATH``, ``LANG`` and an empty ``HOME``. It was
started with ``SIGNOFF_FLAGS="--release --record"``, which the sign-off
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so that call built both layouts,
their views and the own checks, and judged nothing. The record was then
written by a run of each configuration of its own, ``--record --only
bench,placement,routing,power,slack,constrained,exceptions,size``, on the
same build (22 minutes each, side by side, in two clones of 3ec57b1), and
committed (50d6bea). ``make signoff`` then ran again in the first clone,
updated to 50d6bea, with the release bars: every layout stage was
up to date, so it judged the same build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to the final database and GDS, release 1.0.2
     - about 3 minutes. The final DEF (sha256 b1481078) equals that of the
       working build
   * - ``make eco`` on it, release 1.1.1
     - the stage 28 s: 442 cells added, 304 removed, 0 moved, 0 resized,
       17 new registers, 1,002 nets rerouted, 0 router violations
   * - record runs of both configurations
     - 14 figures each written to ``runs/signoff.csv``; slack 45 of 45,
       power, bench, size, placement, routing, constrained and exceptions
       pass on both
   * - release run of release 1.0.2
     - SIGNOFF PASS in 2,971 s: 30 passed, ``record`` 16 of 16 items within
       2%, goals 3 of 3 (die area 43,217 um2 in 42,400 to 44,100); not
       applicable: frozen, antenna, levels, faults
   * - release run of release 1.1.1
     - SIGNOFF FAIL: 30 passed, ``mutants`` failed on its open ``tool:``
       row (25 of 30, bar 26, mutant 3 undecided again); ``record`` 16 of
       16, frozen 11 of 11, goals 5 of 5
   * - own checks of both layouts
     - nine of ten on each: the IR estimate fails (below)
   * - view and chip checks of both sets of views
     - the view checks pass (103 of 103 figures within 1.76 ps on release
       1.0.2, 1.65 ps on 1.1.1). The chip checks fail: on both sets of
       views the router leaves two M5 spacing violations, at
       ``apb_prdata[15]`` of each instance, and on 1.1.1's the models' APB
       input setup is 10.39 ps more pessimistic than the view check, past
       the 5.0 ps allowed (below)
   * - verdict of ``make signoff``
     - FAIL, in 6,472 s: the ECO's ``tool:`` row, the own IR estimate of
       both layouts and the chip check of both sets of views

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``final_r6`` (release 1.0.1)
     - ``outline_r1`` (release 1.0.2)
   * - die, core
     - 246.08 x 164.97 um (40,595 um2), 243.92 x 162.81 um
     - 254.07 x 170.10 um (43,217 um2), 251.91 x 167.94 um
   * - utilization at the start of placement (taps not counted)
     - 55.4% (51.9% on the floorplan DEF)
     - 52.0%
   * - setup, hold (sign-off)
     - +60.4 ps, +9.9 ps
     - +48.3 ps, +8.6 ps
   * - standard-cell area, wire length (sign-off)
     - 16,448 um2, 692,713 um
     - 16,345 um2, 675,646 um
   * - power (sign-off)
     - 94.5 mW
     - 94.2 mW
   * - static drop, sign-off
     - VDD 1.49%, VSS 1.03%
     - VDD 1.90%, VSS 1.05%
   * - own IR estimate, busiest 2 us
     - VDD 2.63%, VSS 2.24% at 180.8 mW
     - VDD 3.09%, VSS 2.13% at 179.8 mW (FAIL)
   * - clk_core insertion, skew
     - 288.1 ps, 27.6 ps
     - 268.9 ps, 20.8 ps
   * - fb_clk insertion, spread
     - 42.6 ps, 0.7 ps
     - 37.2 ps, 0.8 ps
   * - lane match, worst
     - -25.2 ps
     - -19.7 ps
   * - SLVT share
     - 13.4%
     - 13.4%
   * - M7 track length blocked
     - 34.6%
     - 35.1% (23 stripes, 1,368 of 3,970 tracks free)

The IR estimate miss
--------------------

The own estimate puts the worst VDD nodes in the row just above the
north-west corner of ``u_r_ram_2`` (x 238.1 to 239.4 um, y 120.69 um) and
on the supply pins of ``u_r_ram_2`` and ``u_r_ram_3``: eight nodes are
below 97% of 0.70 V, the worst at 0.678 V. The bump pattern is centred on
the core, so the wider core puts the last VDD bump column at 213.45 um of
the core and the two east R RAMs 30 to 38 um east of it, against 26 to
34 um before. No change was tried on this layout. Sign-off's drop
analysis, at the 94.2 mW of the whole workload run, gives 1.90% on VDD on
the same layout, with its worst node on the supply pins of ``u_r_ram_2``
(1.49% on the layout of release 1.0.1), and 1.05% on VSS.

The chip check miss
-------------------

The abstract grows every shape so that neighbours merge, which keeps the
M7 stripes open. At ten spacings the M5 obstruction grown from the block's
own wire at ``apb_prdata[15]`` covered the pin's access, and the chip
check's router left one M5 spacing violation at that pin of each instance:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:b0_apb_prdata_15 inst:block_0
           bbox = (118.7760, 30.7200) - (118.8000, 30.8040) on Layer M5

A trial abstract at four spacings on the same final database routed the
chip with 0 violations and 1,507 M7 tracks clear of the abstract's
obstructions, against 1,448. Commit f4726e1 takes four. With it, in the
same clone and build, ``make views eco-views`` rebuilt the abstracts,
and the chip routing of both sets of views had 0 violations:

.. code-block:: text

   views-check      PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.76 ps)
   chip-check       PASS chip check: supply 118 of 118, 0 routing violations, M7 crossings 1324 and 1324,
                    30 port figures within +2.0 and -5.0 ps of the view check (largest difference 4.28 ps)
   eco-views-check  PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.65 ps)
   eco-chip-check   FAIL chip check: 2 faults, first: SS setup b0 apb_in: slack 3885.96 (model)
                    against 3896.35 (view check), difference -10.39 ps; margin 719.87 ps at
                    block_0/apb_paddr[4]

The ECO's models show the APB input setup at ``apb_paddr[4]`` 10.39 ps
more pessimistic than the flat view check, whose worst APB input path ends
at ``u_apb.pending_sel_q[0]`` with 3,896.35 ps. On release 1.0.2's models
the same group differs by 0.27 ps. The model's setup time there, 719.87
ps, is the fall table's entry at a 10 ps clock transition and a 0 ps data
transition, inside the table, so the difference does not come from reading
the table past its ends. The cause was not traced further. Less slack in
the model only costs margin.

``make signoff`` was not run again as a whole on f4726e1. The abstract is
the only view that the commit changes, and sign-off does not read it.

CI
--

``make ci CPUS=8-14 THREADS=7`` in a fresh clone of 50d6bea, started with
an empty ``HOME`` while the release runs held the other cores, passed 4 of 4
in 774 s. ``.ci/run`` itself in a fresh clone of f4726e1, from ``env -i``
with an empty ``HOME``, passed 4 of 4 in 659 s.

Not checked
-----------

- ``scripts/timing_record.tcl`` stops on this layout (``u_r_ram_0.u_macro
  has 2 clock pins``), so no timing record was made.
- The gate-level IR estimate (``ir_estimate_gate``) is not part of
  ``make signoff`` and was not run.
- The chip check's bad views and the OpenSTA reads of the views were not
  repeated.

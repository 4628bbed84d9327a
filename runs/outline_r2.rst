Bump pattern for the wider core, and the ECO models' APB input setup (outline_r2)
==================================================================================

Run ``outline_r1`` laid the block out on the outline sized for the 52%
start. It left two misses that the earlier layout had met: the own IR
estimate gave 3.09% on VDD, and the chip check of release 1.1.1's views
found the models' APB input setup 10.39 ps more pessimistic than the flat
view check. The timing record script also stopped on that layout.

Cause and fix
-------------

**IR drop.** The grid stage centred the bump pattern on the core, with the
same number of rows and columns for both nets. On the wider core that left
the last VDD bump column at 213.45 um of the core and the two east R RAMs 30
to 38 um east of it. The drop map of the own estimate on that layout, binned
by 10 um, shows the whole east third (the QR cluster) between 1.5% and 3.1%
on VDD, the worst at the east R RAMs, and the VSS worst (2.13%) along the
south edge, which lay 46.5 um from the first VSS bump row. With 25 um
between the rows of the two nets, seven rows fit on the 167.94 um core with
each 16 um pad inside it, where the centred pattern placed six.

The grid stage now places as many rows and columns as fit (seven rows, VDD
with four, and ten columns), centres the rows, and sets the columns by
query of the R RAMs: within the 10.91 um of play that the pads leave, it
takes the position at which the farthest edge of every R RAM is nearest a
column of each net (commit 705e4d5). The pdn log of the run::

   bumps: 7 rows from 8.97 um, 10 columns from 18.91 um, R RAMs within 32.72 um of a column of each net

The first VDD column moved from 13.45 to 18.91 um, so the last VSS column's
pads reach the east edge over the east R RAMs, and the last VDD column is
24 to 33 um from them. The M8 and M6 straps follow the rows. Nothing else
in the grid changed, and the same four pins were moved off the wide M5
straps.

**Chip check.** The worst APB input path of release 1.1.1 runs through two
ECO cells whose inputs are joined, an AO32x1 with B1 and B2 on one net and
an OA331x1 with A2 and A3 on one net. Timed by the flow's timer in the model
session, these two stages took 37.78 and 63.63 ps, against 33.84 and
57.29 ps in OpenROAD on the hand-off views, while every other stage after
the input buffer agreed within 0.4 ps. The
flow's timer times inputs of one gate that carry one signal as switching
together, while OpenROAD and sign-off time them one by one. The model
sessions now time them one by one (commit c8c1254, settings in
``tools/``), and the timer then gives 33.84 and 57.28 ps on the same path.
On the views of run ``outline_r1`` with the SS and FF models rewritten so,
the chip check's timing passes::

   before  FAIL chip check: 2 faults, first: SS setup b0 apb_in: slack 3885.96 (model) against 3896.35 (view check), difference -10.39 ps
   after   PASS chip check: supply 118 of 118, 0 routing violations, M7 crossings 1324 and 1324, 30 port figures within +2.0 and -5.0 ps of the view check (largest difference 2.39 ps)

The APB input figure is now 3,896.78 ps against 3,896.35 ps.

**Timing record.** ``scripts/timing_record.tcl`` took the only clock pin of
the launching cell, and an R RAM has a read and a write clock. It now takes
the clock pin with the timing arc to the path's first pin (commit 6a3bc32).
On the final DEF of run ``outline_r1`` it ran through::

   PASS timing record: worst setup at SS +52.5 ps, worst hold at FF +7.9 ps

The run
-------

Commit 705e4d5 was cloned into an empty folder with ``build`` a link to an
empty folder, and ``make gds views eco-gds eco-views`` ran in it from a
shell started by ``env -i`` with only ``PATH``, ``LANG`` and an empty
``HOME`` (21 minutes). The final DEF (sha256 e5c36cfd) equals that of the
working build on which the own IR estimate was first run. ``make
eco-except`` left the ECO configuration's frozen exceptions as they were
(304 removed cells, 17 new registers). The sign-off figures moved (hold
+8.6 to +9.6 ps), so the record was written by a run of each configuration
of its own, ``--record --only
bench,placement,routing,power,slack,constrained,exceptions,size``, side by
side on the same build (20 minutes each), and committed (d46273f). ``make
signoff SIGNOFF_JOBS=8`` then ran in the first clone, updated to d46273f,
from the same kind of shell: every layout stage was up to date, so it
judged the same build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to the final database and GDS, release 1.0.3
     - about 3 minutes; 7 bump rows and 10 columns, 20 VDD and 15 VSS
       bumps, 4 pins moved off the wide M5 straps as before, 0 router
       violations
   * - ``make eco`` on it, release 1.1.2
     - the stage 21 s: 438 cells added, 304 removed, 0 moved, 0 resized,
       17 new registers, 998 nets rerouted, 0 router violations
   * - record runs of both configurations
     - 14 figures each written to ``runs/signoff.csv``; slack 45 of 45,
       power, bench, size, placement, routing, constrained and exceptions
       pass on both
   * - release run of release 1.0.3
     - SIGNOFF PASS: 30 passed, ``record`` 16 of 16 items within 2%, goals
       3 of 3; not applicable: frozen, antenna, levels, faults
   * - release run of release 1.1.2
     - SIGNOFF FAIL: 30 passed, ``mutants`` failed on its open ``tool:``
       row (25 of 30, bar 26, mutant 3 survived again); ``record`` 16 of
       16, frozen 11 of 11, goals 5 of 5 (nets rerouted 1,439 by the
       frozen check)
   * - own checks of both layouts
     - ten of ten on each
   * - view and chip checks of both sets of views
     - the chip checks pass on both sets of views (116 of 116 supply pins,
       0 routing violations, 1,324 M7 crossings over each instance, 30 of
       30 port figures, largest difference 2.26 ps on both). The view
       checks fail one figure each, the scan_clk reference pin at FF
       (below)
   * - verdict of ``make signoff``
     - FAIL, in 6,446 s: the ECO's ``tool:`` row and the view check of
       both sets of views

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (release layout unless named)
     - ``outline_r1`` (release 1.0.2)
     - ``outline_r2`` (release 1.0.3)
   * - bumps, rows and columns
     - 15 VDD and 15 VSS, 6 rows and 10 columns, centred
     - 20 VDD and 15 VSS, 7 rows and 10 columns, columns set by the R RAMs
   * - stacks from M5 to M8
     - 1,536 on VDD, 1,488 on VSS
     - 1,536 on VDD, 1,426 on VSS
   * - own IR estimate, busiest 2 us
     - VDD 3.09%, VSS 2.13% at 179.8 mW (FAIL)
     - VDD 2.50%, VSS 2.01% at 180.0 mW
   * - static drop, sign-off
     - VDD 1.90%, VSS 1.05%
     - VDD 1.58% at ``u_r_ram_3``, VSS 0.92% at ``u_r_ram_1``
   * - gate-level IR estimate, same window
     - not run
     - VDD 2.23%, VSS 1.37% at 104.4 mW
   * - setup, hold (sign-off)
     - +48.3 ps, +8.6 ps (ECO +8.8 ps)
     - +48.0 ps, +9.6 ps (ECO +9.6 ps)
   * - shift setup (sign-off, SS)
     - +2,321.5 ps
     - +2,324.4 ps
   * - standard-cell area, wire length (sign-off)
     - 16,345 um2, 675,646 um
     - 16,343 um2, 675,553 um
   * - power (sign-off)
     - 94.2 mW
     - 94.2 mW
   * - clk_core insertion, skew
     - 268.9 ps, 20.8 ps
     - 271.2 ps, 20.4 ps
   * - fb_clk insertion, spread
     - 37.2 ps, 0.8 ps
     - 37.2 ps, 0.8 ps
   * - lane match, worst
     - -19.7 ps
     - -19.8 ps
   * - SLVT share, M7 track length blocked
     - 13.4%, 35.1%
     - 13.4%, 35.1%
   * - DRC markers not judged
     - 59,523
     - 59,074

The view check miss
-------------------

The view check holds each reference pin of the hand-off SDC to sign-off's
mean register arrival of its clock within 2.0 ps. In both sets of views it
failed one of 103 figures::

   FAIL 1 of 103 timing figures off sign-off by more than 2.0 ps or missing, 0 Liberty faults; worst: shift FF hold scan_clk reference pin arrival +2.37 ps
   FAIL 1 of 103 timing figures off sign-off by more than 2.0 ps or missing, 0 Liberty faults; worst: shift FF hold scan_clk reference pin arrival +2.26 ps

The reference pin is chosen in the hand-off session by sign-off's
``at_mean_arrival``, which takes the register clock pin whose rising arrival,
midway between early and late, is nearest the mean at all loaded corners. That
session loads SS and FF together, and its means equal sign-off's (258.28 ps at
SS, 153.15 ps at FF). The register it named,
``u_back_sub.u_coef_tx.u_fifo.memory[1][37]``, lies 0.51 ps below the mean at
SS and 2.37 ps above it at FF, and no register of this layout is nearer at
both corners (1.57 and 1.47 ps on ``outline_r1``).

A first fix (commit c20e271) let the drivers of the register clock nets
compete as well. The output of a leaf clock buffer,
``clkbuf_leaf_163_clk_core/Y``, lies within 0.29 ps of the mean at both
corners, and the reference figure passed. But 15 shift setup figures at SS
then came out 2.03 to 2.10 ps more optimistic than sign-off (``shift SS setup
scan_clk u_capture.u_fb_rx.lane_fall_q[2]/D +2.10 ps``): the input delays
count from the reference pin's late arrival, and a buffer output's early and
late ends lie closer together than a register clock pin's.

Sign-off itself counts from registers, and it times one corner a session, so
its ``at_mean_arrival`` names the register nearest the mean at each corner:
the effective SDC of its shift run names
``u_back_sub.u_coef_tx.u_fifo.memory[4][26]`` at SS (0.01 ps from the mean)
and ``u_capture.ref_pack_0_q[22]`` at FF (1.92 ps). That also explains the
+0.60 ps that the SS shift port paths showed in the first view check. A second
fix (commit 4800bca) gave each line of a delay that the SDC writes apart for
-max and -min the register of its side, the -max line that nearest the mean at
SS and the -min line that nearest at FF, and the view check kept the pins of
the side that each session times. The shift figures then all passed, and the
ECO's views passed 107 of 107. On release 1.0.3's views one functional figure
failed::

   FAIL func FF hold output_hold scan_out[2]: views 56.44, sign-off 54.07, difference +2.37 ps

With a different register on each line, OpenROAD's hold check at
``scan_out[2]`` took its required time from the -max line's register
(``u_err_basis.u_datapath.operand_b_q[1][12]``, 147.05 ps at FF) with an
output delay of 0. Sign-off, with one register for both lines at FF, took the
FF register. The SDC therefore cannot name a different register for each side
without changing what the timer checks. Commit e0f86b6 took both fixes back,
and the view checks of the build then gave the results of ``make signoff``
again (+2.37 and +2.26 ps at FF).

Commit cc7516c writes the hand-off shift SDC once for each corner,
``shift_ss.sdc`` from a session with only the SS corner and ``shift_ff.sdc``
with only FF, as sign-off times them, so each names the register that sign-off
names at that corner. The view check reads the file of its session's corner,
and the functional SDC stays one file, within 0.04 ps of the mean at both
corners. On the same build::

   views-check      PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.92 ps), Liberty models of 3 corners complete
   eco-views-check  PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.84 ps), Liberty models of 3 corners complete
   chip-check       PASS chip check: supply 116 of 116, 0 routing violations, M7 crossings 1324 and 1324, 30 port figures within +2.0 and -5.0 ps of the view check (largest difference 2.26 ps)
   eco-chip-check   PASS chip check: supply 116 of 116, 0 routing violations, M7 crossings 1324 and 1324, 30 port figures within +2.0 and -5.0 ps of the view check (largest difference 2.26 ps)

The largest difference is the FF reference pin itself, 1.92 ps, which is the
nearest register to the mean at FF. Every other figure is within 0.40 ps of
sign-off (0.51 ps on the ECO's views, whose FF pin is 1.84 ps from the mean), the shift port paths at SS included,
which had been +0.6 ps with one register for both corners.

The tool row, tried again
-------------------------

The ECO configuration's ``tool:`` row was tried again in its release run:
mutant 3 (``dpd_qr_array.sv:728``) survived the ECO's draw once more, not
proved equivalent, while the release run of release 1.0.3 in the same call
proved it equivalent and caught 26 of 30. The row stays, with ``make
eco-qr-parity`` standing in.

CI
--

``.ci/run`` in a fresh clone of e0f86b6, from ``env -i`` with an empty
``HOME`` and ``CPUS=7-14`` (other runs held cores 0 to 6), passed 4 of 4
in 684 s. ``.ci/run`` itself in a fresh clone of cc7516c, from ``env -i`` with an
empty ``HOME``, passed 4 of 4 in 639 s.

Not checked
-----------

- ``make signoff`` was run once, at d46273f. The commits after it change
  only the hand-off SDC of shift mode and the view check's reading of it
  (the trials that e0f86b6 takes back, and cc7516c), which sign-off does
  not read. The views and the view and chip checks were made again on the
  same build at cc7516c, not the whole call.
- The OpenSTA reads of the views were not repeated on this layout. ``make
  chip-check-bad`` ran on the release views of e0f86b6: each of its three
  bad views failed as planted (``m7_covered``: 0 crossings routed;
  ``model_without_clock``: clk_tx not in the model; ``model_fast_outputs``:
  actuator_out +21.24 ps against the view check).
- The SRAM path figures of the integration notes were not measured again.
- The gate-level IR estimate ran on release 1.0.3's layout only (29.5
  minutes on four cores, from the build of this run at d46273f).

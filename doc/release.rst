Deneb-DPD releases
==================

Deneb-DPD is the dual-band predistortion adapter of one transmit chain, a
flat ASAP7 hard block of 254.07 x 170.10 um at a 900 MHz core clock, with
92,468 synthesized cells and nine SRAM macros. A release is named by its
commit, because a tag does not travel with the repository as it is handed
over. Each release's sign-off runs are made in a fresh clone of that commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout run
     - ``make signoff``
     - release run (``--release``)
   * - 1.0
     - b4cadc7
     - ``final_r5``, the layout of commit 4847a49 (final DEF sha256
       61e48eda)
     - SIGNOFF PASS, 29 checks, in a fresh clone of 4847a49
     - SIGNOFF FAIL from commit b95c3a9: ``record`` failed on a stale
       ``runs/signoff.csv``. Not repeated on b4cadc7
   * - 1.0.1
     - e0daa66
     - ``final_r6``, the same layout rebuilt from an empty build folder
       (final DEF sha256 61e48eda)
     - SIGNOFF PASS, 29 checks, in a fresh clone of e0daa66 from a plain
       shell
     - SIGNOFF PASS, 30 checks with ``record``, on the same build in the
       same clone
   * - 1.1, not signed off
     - c47c290
     - ``rel11_r2``, the ECO on the layout of 1.0 (ECO DEF sha256
       5fa97b80)
     - FAIL in a fresh clone of c47c290, which runs both configurations
       with the release bars: release 1.0 SIGNOFF PASS, 30 checks with
       ``record``; the ECO configuration SIGNOFF FAIL, 30 checks passed and
       ``mutants`` failed on its ``tool:`` row (25 of 30, bar 26); own,
       view and chip checks pass on both layouts
     - the ECO configuration's release run is the one inside that
       ``make signoff``: SIGNOFF FAIL on ``mutants`` alone
   * - 1.0.2
     - 50d6bea
     - ``outline_r1``, release 1.0's RTL on the 254.07 x 170.10 um outline
       (final DEF sha256 b1481078)
     - FAIL at 50d6bea on the build of a fresh clone of 3ec57b1, over both
       configurations: the ECO's ``tool:`` row, the own IR estimate of both
       layouts (3.09% on VDD) and the chip check of both sets of views.
       The chip check of 1.0.2 passes on the views of f4726e1
     - SIGNOFF PASS, 30 checks with ``record``, inside that
       ``make signoff``
   * - 1.1.1
     - 50d6bea
     - ``outline_r1``, the release 1.1 ECO on the layout of 1.0.2
     - the same call
     - SIGNOFF FAIL inside that ``make signoff``: 30 checks passed,
       ``mutants`` failed on its ``tool:`` row
   * - 1.0.3
     - cc7516c
     - ``outline_r2``, release 1.0's RTL on the same outline with the new
       bump pattern (final DEF sha256 e5c36cfd)
     - FAIL at d46273f on the build of a fresh clone of 705e4d5, over both
       configurations: the ECO's ``tool:`` row and the view check of both
       sets of views (the scan_clk reference pin 2.37 ps from the mean at
       FF). On the views of cc7516c, which writes the shift SDC once for
       each corner, the view and chip checks of both pass
     - SIGNOFF PASS, 30 checks with ``record``, inside that
       ``make signoff``
   * - 1.1.2
     - cc7516c
     - ``outline_r2``, the release 1.1 ECO on the layout of 1.0.3
     - the same call
     - SIGNOFF FAIL inside that ``make signoff``: 30 checks passed,
       ``mutants`` failed on its ``tool:`` row

Releases 1.0.3 and 1.1.2
------------------------

Releases 1.0.3 and 1.1.2 have the RTL, the constraints and the outline of
releases 1.0.2 and 1.1.1. On that outline the centred bump pattern left the
two east R RAMs 30 to 38 um from the last VDD bump column, and the own IR
estimate over the busiest 2 us of the workload gave 3.09% on VDD. The power
grid stage now places as many bump rows and columns as fit, seven rows
where it placed six, and sets the columns where the R RAMs stand nearest a
column of each net. The M6, M8 and M9 straps moved with the bumps. The
timing models now time the inputs of a gate that share a net one by one,
as sign-off does: release 1.1.1's models had timed two ECO cells with
joined inputs as switching together, and their APB input setup was
10.39 ps more pessimistic than the flat view check. The hand-off shift SDC
is written once for each corner (``shift_ss.sdc``, ``shift_ff.sdc``), with
the reference registers that sign-off picks at that corner, because no
register of this layout lies within 2.0 ps of the scan_clk mean at both.

For the chip, the supply pins of the LEF, the bump positions, the timing
models and the shift SDC files change. The outline and the signal pins are
those of releases 1.0.2 and 1.1.1. The ID register reads 4450_4401 and
4450_4402 as before.

Run ``outline_r2`` (``runs/outline_r2.rst``) built both layouts and their
views in a fresh clone of 705e4d5, wrote the new figures to
``runs/signoff.csv`` in record runs of their own (d46273f), and ran ``make
signoff`` with the release bars on that build at d46273f. Its view checks
failed the scan_clk reference pin. Two changes to the choice of that pin were
tried on the same build and taken back (e0f86b6), and commit cc7516c writes
the shift SDC once for each corner; the views and their checks were made again
on the same build from it.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0.3
     - release 1.1.2 (ECO)
   * - ECO stage
     -
     - 438 cells added, 304 removed, 0 moved, 0 resized, 17 new registers,
       998 nets rerouted by the stage, 0 router violations, 21 s
   * - release run (``--release``)
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16 within 2%
     - SIGNOFF FAIL, 30 checks passed, ``mutants`` failed on its open
       ``tool:`` row (25 of 30, bar 26), ``record`` 16 of 16 within 2%,
       frozen 11 of 11, goals 5 of 5
   * - own checks
     - ten of ten; IR estimate VDD 2.50%, VSS 2.01% at 180.0 mW
     - ten of ten; IR estimate VDD 2.50%, VSS 2.01% at 180.0 mW; the
       gate-level bench with the ``fault`` run passes
   * - view check (views of cc7516c)
     - PASS, 103 of 103 within 1.92 ps (in ``make signoff``, 102 of 103:
       the scan_clk reference pin 2.37 ps from the mean at FF)
     - PASS, 103 of 103 within 1.84 ps (in ``make signoff``, 102 of 103:
       the same pin 2.26 ps from the mean at FF)
   * - chip check (views of cc7516c)
     - PASS, 116 of 116 supply pins, 0 routing violations, 1,324 M7
       crossings over each instance, 30 of 30 port figures (largest
       difference 2.26 ps)
     - PASS, the same figures (largest difference 2.26 ps)

Release 1.0.3 is signed off. Release 1.1.2 is not, for the same ``tool:`` row
as release 1.1: mutant 3 lies in ``u_qr``, which the patch does not touch, the
release's run proves it equivalent in the same call, and by the RTL no input
can show it. ``make eco-qr-parity`` stands in for it.

Releases 1.0.2 and 1.1.1
------------------------

Releases 1.0.2 and 1.1.1 have the RTL of releases 1.0 and 1.1 on a new
outline. The floorplan of the earlier releases sized the core from the
synthesized netlist, which has no scan flops, so placement started at
55.4% of the core and not at the 52% that the specification sets. The
floorplan stage now counts each flop at its scan twin's size, and the
outline check and the floorplan check read the DEF that placement starts
from. The power grid stage also moves a south or north pin off a 408 nm
M5 strap, which moved four pins by under 0.6 um. The RTL, the constraints
and the rest of the flow are unchanged, and the ECO of release 1.1 is put
on the new database by the same stage.

For the chip, the outline (254.07 x 170.10 um), every pin position, the
bump feed points and the timing models change. The views of 1.0.1 and 1.1
do not fit the new outline. The ID register reads 4450_4401 and 4450_4402
as before.

Run ``outline_r1`` (``runs/outline_r1.rst``) built both layouts with
``make signoff`` in a fresh clone of 3ec57b1, wrote the new figures to
``runs/signoff.csv`` in runs of their own (50d6bea), and ran ``make
signoff`` with the release bars on that build. Commit f4726e1 then changed
the abstract, and the views and their checks were made again on the same
build.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0.2
     - release 1.1.1 (ECO)
   * - ECO stage
     -
     - 442 cells added, 304 removed, 0 moved, 0 resized, 17 new registers,
       1,002 nets rerouted by the stage (1,442 by the frozen check), 0
       router violations, 28 s
   * - release run (``--release``)
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16 within 2%, 50 minutes
     - SIGNOFF FAIL, 30 checks passed, ``mutants`` failed on its open
       ``tool:`` row (25 of 30, bar 26), ``record`` 16 of 16 within 2%
   * - own checks
     - nine of ten, the IR estimate fails (VDD 3.09%)
     - nine of ten, the IR estimate fails (VDD 3.09%); the gate-level bench
       with the ``fault`` run passes
   * - view check (views of f4726e1)
     - PASS, 103 of 103 within 1.76 ps
     - PASS, 103 of 103 within 1.65 ps
   * - chip check (views of f4726e1)
     - PASS, 0 routing violations, 1,324 M7 crossings over each instance,
       30 of 30 port figures (largest difference 4.28 ps)
     - FAIL, 0 routing violations, 28 of 30 port figures: the models' APB
       input setup at SS is 10.39 ps more pessimistic than the view check
       at ``apb_paddr[4]``, where 5.0 ps are allowed

Release 1.0.2 is signed off. Release 1.1.1 is not, for the same ``tool:``
row as release 1.1: mutant 3 lies in ``u_qr``, which the patch does not
touch, the release's run proves it equivalent in the same call, and by the
RTL no input can show it. ``make eco-qr-parity`` stands in for it.

Release 1.0.1
-------------

Release 1.0.1 has the RTL, the constraints and the layout of release 1.0.
A ``make signoff`` from a clean checkout of release 1.0 stopped after the
GDS, because the hand-off SPEF step read the thread count from the caller's
shell, which the views' make rules did not pass. The Makefile now exports
``BUILD``, ``THREADS`` and ``FLOW_HOME`` to every recipe after giving them
their defaults, so a stage takes nothing from the caller's environment. The
timing record names its parasitics file from the project's root, and the
README gives the planned size of the specification.

Run ``final_r6`` (``runs/final_r6.rst``) is ``make signoff SIGNOFF_JOBS=8``
in a fresh clone of e0daa66 with an empty build folder, started from a
shell with only ``PATH``, ``LANG`` and an empty ``HOME``. It rebuilt the
layout byte for byte (the synthesized netlist and the final DEF equal those
of ``final_r5``) and ended SIGNOFF PASS with the figures of release 1.0.
The release run followed on the same build and clone.

.. list-table::
   :header-rows: 1

   * - run on release 1.0.1
     - result
   * - ``make signoff SIGNOFF_JOBS=8``
     - SIGNOFF PASS, 29 checks passed, none open. Setup +60.4 ps, hold
       +9.9 ps, shift setup +2,334.9 ps, 94.5 mW, drop 1.49% (VDD);
       ``runs/signoff.csv`` rewritten unchanged. Layout and views in 28
       minutes, sign-off in 104
   * - the own checks of that call (``make checks``)
     - ten of ten pass (lane table worst -25.2 ps, clk_core skew 27.6 ps,
       SLVT 13.4%, IR estimate 2.63% and 2.24% at 180.8 mW), in 35 minutes
   * - ``signoff run signoff/deneb_dpd.toml --release -j 8``
     - SIGNOFF PASS, 30 checks passed, none failed or open, ``record`` 16 of
       16 items within 2% of ``runs/signoff.csv``; not applicable: frozen,
       antenna, levels, faults. 5,832 s. Its notes are listed in
       ``runs/final_r6.rst``
   * - ``make views-check`` on the release views
     - PASS, 103 of 103 timing figures within 2.0 ps of sign-off (largest
       difference 1.95 ps)
   * - ``make chip-check`` and ``make chip-check-bad`` on the release views
     - PASS in 47 s: 116 of 116 supply pins on the chip grid, 490 die pin
       nets and 2,564 crossings routed with 0 violations, 1,282 M7
       crossings over each instance, 30 of 30 port figures within +2.0 and
       -5.0 ps of the view check. Each of the three bad views fails
   * - ``make icg-case``
     - PASS: with SE held at 1 the timer passes no rising edge through
       ``ICGx1_ASAP7_75t_L``
   * - ``make ci`` in a fresh clone with an empty ``HOME``
     - 4 passed and 0 failed (function checks, floorplan check, early
       sign-off, equivalence) in 1,222 s, from a fresh clone of df88269
       (the release 1.1 work included; the commits after it change
       documents and the ECO configuration), started with only ``PATH``,
       ``LANG`` and an empty ``HOME``. No CI stage was shortened

The chip check (``make chip-check``) and the clock gate test (``make
icg-case``) came in the commits after e0daa66. They read the release's
views and change none of them. ``runs/drc_markers.rst`` records where the
unjudged via markers lie and the grid trials made on the routed database,
none of which was applied.

Release 1.1
-----------

Release 1.1 adds the fault interrupt: ``FAULT_ENABLE`` at 0x054 holds one
enable for each FLAGS bit, ``IRQ_STATUS.fault`` is set when an enabled
FLAGS bit becomes set, ``IRQ_ENABLE`` has three bits, and ID reads
4450_4402 (Deneb-DPD interface, Fault interrupt). It is made as an ECO on
the routed database of release 1.0, so rtl/, tb/ and the layout scripts are
those of release 1.0 and still rebuild its database byte for byte. The
RTL and bench change stands as patches in ``eco/``. ``make eco`` applies
them to a copy, synthesizes it with the release's synthesis script, finds
the changed cones by function and runs one ECO stage on the released
database (``flow/eco_fault.tcl``).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
   * - cells added, removed, moved, resized
     - 449, 306, 0, 0 (goal: at most 686 added, twice the 343 cells by
       which the patched synthesis exceeds the released one)
   * - new registers
     - 17, on the nearest leaf of their own clock tree and in the nearest
       scan chain
   * - nets rerouted
     - 1,008 by the stage, 1,437 by the frozen check. The difference was
       traced on the earlier ECO layout (``runs/rel11_r1.rst``: removed
       nets, nets that lost loads, and neighbours that detailed routing
       changed), not again on this one
   * - router violations
     - 0
   * - time
     - the stage 35 s, ``make eco`` about 4 minutes (synthesis, cone
       search, stage and GDS), run ``rel11_r2``
   * - final DEF
     - sha256 5fa97b80, the same in runs ``eco_r3`` and ``rel11_r2``
       (e9108f87 in ``eco_r1``, ``eco_r2`` and ``rel11_r1``, before new
       loads of an output port were joined ahead of its buffer)

``make signoff`` rebuilds release 1.0 and then the ECO, and runs both
sign-off configurations with the release bars, the own checks on both
layouts and the view and chip checks on both sets of views. Its run in a
fresh clone of c47c290 (``runs/rel11_r2.rst``) gave:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0
     - release 1.1 (ECO)
   * - release run (``--release``)
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16 within 2%, 73 minutes
     - SIGNOFF FAIL, 30 checks passed, ``mutants`` failed on its open
       ``tool:`` row, ``record`` 16 of 16 within 2%, 83 minutes
   * - own checks
     - ten of ten
     - ten of ten, the gate-level bench with the ``fault`` run
   * - view check
     - PASS, 103 of 103 within 1.95 ps
     - PASS, 103 of 103 within 1.92 ps
   * - chip check
     - PASS, 1,282 M7 crossings over each instance, 30 of 30 port
       figures (largest difference 3.43 ps)
     - PASS, 1,282 M7 crossings over each instance, 30 of 30 port
       figures (largest difference 4.20 ps)

The ECO's mutants group catches 25 of 30 in the draw over all modules,
against a bar of 26. The new survivor, mutant 3, lies in ``u_qr``, which
the patch does not touch. The same call proves it equivalent in release
1.0's run and leaves it undecided on the ECO's RTL, as in ``rel11_r1`` and a
repeat of the group alone. By the RTL no input can show it, so no test can
catch it. The item is open in ``signoff/pending`` as a fault of the
command, so release 1.1 is not signed off. ``make eco-qr-parity`` stands
in for it: a checker bound into the QR array finds rotation cell 0 never
valid with an odd column in any of the 11 bench runs of the patched RTL,
and fails on a copy whose slots step by one. The chip check miss of
``rel11_r1`` at the ``apb_pready`` pin is closed by commit 527d32b, which
joins new loads of an output port ahead of the port's buffer. Every other
figure of release 1.0 holds on the ECO layout, with the worst hold 0.6 ps
lower (+9.3 ps), at the scan input of a new register.

Delivered
---------

``make views`` builds every hand-off view from the routed and repaired
database in ``build/final``. The integration notes (Deneb-DPD integration
notes) say how each view is read.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
   * - layout
     - ``deneb_dpd.gds``
   * - abstract, with the M9 supply pins and the reserved M7 tracks open
     - ``deneb_dpd.lef``
   * - timing models at SS, TT and FF
     - ``deneb_dpd_ss.lib``, ``deneb_dpd_tt.lib``, ``deneb_dpd_ff.lib``
   * - final netlist with scan, and the netlist without fill and taps
     - ``deneb_dpd.v``, ``deneb_dpd_logic.v``
   * - parasitics of each corner
     - ``deneb_dpd_ss.spef``, ``deneb_dpd_tt.spef``, ``deneb_dpd_ff.spef``
   * - constraints of the functional and the shift mode, plain SDC
     - ``func.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
   * - feedback pin order
     - ``fb_pin_order.txt``, ``fb_pin_table.rst``

``make eco-views`` builds the same views of the release 1.1 layout, under
the same names, in ``build/eco/views``.

The lane table (``doc/lane_table.rst``), the layout picture
(``doc/layout.png``) and the sign-off figures (``runs/signoff.csv``) are
those of run ``outline_r2``.

What is open
------------

Release 1.0.3 has no open sign-off row. Release 1.1.2 has one:
``deneb_dpd_eco:mutants``, a ``tool:`` row for the mutant that the command
leaves undecided on the patched RTL, with ``make eco-qr-parity`` standing
in, so release 1.1.2 is not signed off. These points stay open for both
releases and are listed in the README and the integration notes:

- six mutants survive the bench, with reasons read from the RTL and not
  proved (``tb/README.rst``)
- the two-state simulator fault of ``runs/gatesim_trace.rst`` did not show
  on this layout, but it depends on the whole model and can come back with
  a change of the bench or the netlist
- DRC leaves 59,074 markers (59,080 on the ECO layout) in 15 rules that
  sign-off does not judge. The V6.M7.AUX.2 and V2.M3.AUX.2 markers lie in
  the grid's via stacks (``runs/drc_markers.rst``, traced on the layout of
  release 1.0)
- the hand-off shift SDC holds its case at the scan flops' SE pins, because
  the timer drops the rising edge through the kit's clock gate when SE is
  held at 1 (``make icg-case``), so a new load on ``scan_en`` would go
  untimed
- the timing models' clock-to-output arcs carry no OCV derate, so the chip
  must apply its own, and every M9 supply pin of the abstract also lies
  under an M9 obstruction (Deneb-DPD integration notes, Chip check)

Release 1.0
-----------

Release 1.0 (b4cadc7) was signed off by ``make signoff`` in a fresh clone
of commit 4847a49 (``runs/final_r5.rst``): SIGNOFF PASS, 29 checks, setup
+60.4 ps, hold +9.9 ps, 94.5 mW, drop 1.49% and 1.03%. The own checks
passed ten of ten and the view check 103 of 103. Its release run, from
commit b95c3a9 on the same layout, ended SIGNOFF FAIL with 29 checks passed:
``record`` failed because that commit's ``runs/signoff.csv`` was still the
record of ``final_r4`` and had no ``power_mw``. The record of ``final_r5``
was committed after it (81ddef9), and the release run was not repeated on
b4cadc7. ``make ci`` in a fresh clone of 81ddef9 gave 4 passed and 0
failed in 27 minutes.
